// Carrier phase accumulator with the sine and cosine magnitudes for the mixer.
module qtr_carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  input  logic [31:0] rate,
  output logic [6:0]  cos_magnitude,
  output logic        cos_negative,
  output logic [6:0]  sin_magnitude,
  output logic        sin_negative
);

  logic [31:0] phase;
  logic [31:0] next_phase;
  logic [5:0]  sin_index;
  logic [5:0]  cos_index;

  // round(127 sin(2 pi i / 64)) for the first quarter, i = 0 to 16
  function automatic logic [6:0] quarter_sine(input logic [4:0] i);
    case (i)
      5'd0:    quarter_sine = 7'd0;
      5'd1:    quarter_sine = 7'd12;
      5'd2:    quarter_sine = 7'd25;
      5'd3:    quarter_sine = 7'd37;
      5'd4:    quarter_sine = 7'd49;
      5'd5:    quarter_sine = 7'd60;
      5'd6:    quarter_sine = 7'd71;
      5'd7:    quarter_sine = 7'd81;
      5'd8:    quarter_sine = 7'd90;
      5'd9:    quarter_sine = 7'd98;
      5'd10:   quarter_sine = 7'd106;
      5'd11:   quarter_sine = 7'd112;
      5'd12:   quarter_sine = 7'd117;
      5'd13:   quarter_sine = 7'd122;
      5'd14:   quarter_sine = 7'd125;
      5'd15:   quarter_sine = 7'd126;
      default: quarter_sine = 7'd127;
    endcase
  endfunction

  // Indices past the quarter fold back as 32 - i, which is -i in five bits.
  function automatic logic [6:0] sine_magnitude(input logic [4:0] index);
    logic [4:0] folded;
    if (index > 5'd16) begin
      folded = 5'd0 - index;
    end else begin
      folded = index;
    end
    return quarter_sine(folded);
  endfunction

  // PHASE
  assign next_phase = clear ? 32'd0 : phase + rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear || step) begin
      phase <= next_phase;
    end
  end

  // TABLE
  // The table is read from the next phase and registered with it, so the mixer's multiplies get a whole cycle.
  assign sin_index = next_phase[31:26];
  assign cos_index = next_phase[31:26] + 6'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_magnitude <= '0;
      sin_negative <= 1'b0;
      cos_magnitude <= '0;
      cos_negative <= 1'b0;
    end else if (clear || step) begin
      sin_magnitude <= sine_magnitude(sin_index[4:0]);
      sin_negative <= sin_index[5];
      cos_magnitude <= sine_magnitude(cos_index[4:0]);
      cos_negative <= cos_index[5];
    end
  end

endmodule
