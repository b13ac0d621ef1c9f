// Reset synchronizer with a bypass for scan mode.
module qtr_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic block_n_out
);

  logic stage1_d;
  logic stage_reset_n;
  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic block_d;
  logic reset_d;

  // With SYNC_ASSERT the reset is sampled like data. The second stage blocks the RAM enables one
  // edge before the third clears the core flops, so no RAM pin moves inside an access cycle.
  assign stage1_d = SYNC_ASSERT ? rst_n_in : 1'b1;
  assign stage_reset_n = SYNC_ASSERT ? 1'b1 : rst_n_in;

  sky130_fd_sc_hd__dfrtp_1 u_stage1 (
    .D       (stage1_d),
    .CLK     (clk),
    .RESET_B (stage_reset_n),
    .Q       (stage1_q)
  );

  sky130_fd_sc_hd__dfrtp_1 u_stage2 (
    .D       (stage1_q),
    .CLK     (clk),
    .RESET_B (stage_reset_n),
    .Q       (stage2_q)
  );

  if (SYNC_ASSERT) begin : g_third_stage
    sky130_fd_sc_hd__dfrtp_1 u_stage3 (
      .D       (stage2_q),
      .CLK     (clk),
      .RESET_B (stage_reset_n),
      .Q       (stage3_q)
    );
    assign reset_d = stage3_q;
  end else begin : g_two_stages
    assign stage3_q = stage2_q;
    assign reset_d = stage2_q;
  end

  // TEST BYPASS
  // Kit multiplexers keep the bypass free of glitches on the reset nets.
  assign block_d = stage2_q;

  sky130_fd_sc_hd__mux2_1 u_bypass_reset (
    .A0 (reset_d),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

  sky130_fd_sc_hd__mux2_1 u_bypass_block (
    .A0 (block_d),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (block_n_out)
  );

endmodule
