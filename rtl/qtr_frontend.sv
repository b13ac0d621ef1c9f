// Front end that removes the quadrant offsets and forms the sum channel.
module qtr_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  input  logic [47:0] offsets,     // off_D, off_C, off_B, off_A
  output logic        bus_valid,
  output logic [47:0] bus_quad,    // q_A in [11:0] .. q_D
  output logic [13:0] bus_sum
);

  logic        input_valid;
  logic [47:0] input_data;
  logic        corrected_valid;
  logic [47:0] corrected;
  logic [47:0] saturated;
  logic [13:0] quadrant_sum;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data <= '0;
    end else begin
      input_valid <= smp_valid;
      input_data <= smp_data;
    end
  end

  // OFFSET AND SATURATION
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [12:0] difference;
      difference = {1'b0, input_data[12*i +: 12]} - {1'b0, offsets[12*i +: 12]};
      if (difference[12] != difference[11]) begin
        saturated[12*i +: 12] = {difference[12], {11{!difference[12]}}};
      end else begin
        saturated[12*i +: 12] = difference[11:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
      corrected <= '0;
    end else begin
      corrected_valid <= input_valid;
      corrected <= saturated;
    end
  end

  // QUADRANT BUS
  always_comb begin
    quadrant_sum = '0;
    for (int i = 0; i < 4; i++) begin
      quadrant_sum = quadrant_sum + {{2{corrected[12*i+11]}}, corrected[12*i +: 12]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_quad <= '0;
      bus_sum <= '0;
    end else begin
      bus_valid <= corrected_valid;
      bus_quad <= corrected;
      bus_sum <= quadrant_sum;
    end
  end

endmodule
