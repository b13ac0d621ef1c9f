// Two-flop level synchronizer built from kit flops.
module qtr_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_d;
  logic stage1_q;
  logic stage2_q;

  // A reset value of 1 is kept inverted between the stages, since every kit flop clears to 0.
  assign stage1_d = RESET_VALUE ? !d : d;
  assign q = RESET_VALUE ? !stage2_q : stage2_q;

  sg13g2_dfrbp_1 u_stage1 (
    .D       (stage1_d),
    .CLK     (clk),
    .RESET_B (rst_n),
    .Q       (stage1_q),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_stage2 (
    .D       (stage1_q),
    .CLK     (clk),
    .RESET_B (rst_n),
    .Q       (stage2_q),
    .Q_N     ()
  );

endmodule
