// Single-port code memory of 256 words of 32 bits on the read-write port of a 1RW+1R macro.
module qtr_code_ram (
  input  logic        clk,
  input  logic        block_n,
  input  logic        scan_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic memory_enable;

  assign memory_enable = en && block_n && !scan_mode;

  // The read-only port is deselected. It keeps the clock so that its pins stay timed.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!memory_enable),
    .web0   (!we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

endmodule
