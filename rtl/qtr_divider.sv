// Restoring divider that produces one quotient bit per step.
module qtr_divider #(
  parameter int WIDTH = 17,
  parameter int BITS  = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic             step,
  input  logic [WIDTH-1:0] numerator,    // not above the divisor
  input  logic [WIDTH-1:0] divisor,      // held from load to the last step
  output logic [BITS-1:0]  quotient,
  output logic             next_bit
);

  logic [WIDTH-1:0] remainder;
  logic [WIDTH:0]   doubled;
  logic [WIDTH:0]   difference;

  assign doubled    = {remainder, 1'b0};
  assign difference = doubled - {1'b0, divisor};
  assign next_bit   = ~difference[WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      quotient  <= '0;
    end else if (load) begin
      remainder <= numerator;
    end else if (step) begin
      remainder <= next_bit ? difference[WIDTH-1:0] : doubled[WIDTH-1:0];
      quotient  <= {quotient[BITS-2:0], next_bit};
    end
  end

endmodule
