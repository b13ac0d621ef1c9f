// Multiplier-free magnitude estimate of one in-phase and quadrature pair.
module qtr_envelope (
  input  logic [15:0] in_phase,
  input  logic [15:0] quadrature,
  output logic [15:0] envelope
);

  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic [15:0] larger;
  logic [15:0] smaller;

  // The magnitude of -32768 is 0x8000, which the unsigned result holds
  assign magnitude_i = in_phase[15] ? (~in_phase + 16'd1) : in_phase;
  assign magnitude_q = quadrature[15] ? (~quadrature + 16'd1) : quadrature;

  assign larger  = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
  assign smaller = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;

  assign envelope = larger + (smaller >> 2) + (smaller >> 3);

endmodule
