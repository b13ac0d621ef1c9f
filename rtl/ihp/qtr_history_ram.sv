// Two-port history memory of 512 words of 32 bits, read on port A and written on port B.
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

  // The macro has no conflict handling, so one word must never be read and written at one edge. The check starts
  // once the reset block has been seen, since the requests are unknown until the core reset has cleared them.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!block_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && block_n && !scan_mode) begin
      assert (!(read_en && write_en && read_addr == write_addr));
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
