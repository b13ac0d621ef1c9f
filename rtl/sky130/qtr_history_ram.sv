// Two-port history memory of 512 words of 32 bits, read on the read-only port and written on the other.
module qtr_history_ram (
  input  logic        clk,
  input  logic        block_n,
  input  logic        scan_mode,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data
);

  logic read_enable;
  logic write_enable;

  assign read_enable = read_en && block_n && !scan_mode;
  assign write_enable = write_en && block_n && !scan_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_enable),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
