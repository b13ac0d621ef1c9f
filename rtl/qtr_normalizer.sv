// Angle normalizer and output queue for the sliding-window sums of every lane.
module qtr_normalizer #(
  parameter int NUM_LANES = 4
) (
  input  logic         clk,
  input  logic         queue_clk,
  input  logic         rst_n,

  input  logic         sums_valid,
  input  logic [2:0]   sums_lane,
  input  logic [215:0] sums,
  input  logic         sums_full,

  output logic         ang_valid,
  output logic [63:0]  ang_data,
  input  logic         ang_ready,

  output logic         drop_pulse,
  output logic [3:0]   queue_words,
  output logic         busy,
  output logic         queue_gate_enable
);

  localparam int LANE_BITS = (NUM_LANES > 4) ? 3 : 2;

  localparam logic [3:0] UNIT_CYCLES = 4'd11;    // edges from the load to the queue entry

  // NUMERATORS AND FLAGS

  logic [23:0] sum [9];

  for (genvar term = 0; term < 9; term++) begin : g_sum
    assign sum[term] = sums[24*term +: 24];
  end

  logic [24:0] x_plus;
  logic [24:0] x_minus;
  logic [24:0] y_plus;
  logic [24:0] y_minus;
  logic [25:0] denominator;
  logic [25:0] x_numerator;
  logic [25:0] y_numerator;
  logic        x_negative;
  logic        y_negative;
  logic [3:0]  sum_zero;
  logic        x_full;
  logic        y_full;
  logic        denominator_zero;
  logic        code_lock;
  logic        carrier_lock;
  logic [24:0] side_sum;
  logic [26:0] side_weighted;

  assign x_plus  = {1'b0, sum[0]} + {1'b0, sum[3]};
  assign x_minus = {1'b0, sum[1]} + {1'b0, sum[2]};
  assign y_plus  = {1'b0, sum[0]} + {1'b0, sum[1]};
  assign y_minus = {1'b0, sum[2]} + {1'b0, sum[3]};

  assign denominator = {1'b0, x_plus} + {1'b0, x_minus};

  assign x_negative  = (x_plus < x_minus);
  assign y_negative  = (y_plus < y_minus);
  assign x_numerator = {1'b0, x_negative ? x_minus - x_plus : x_plus - x_minus};
  assign y_numerator = {1'b0, y_negative ? y_minus - y_plus : y_plus - y_minus};

  for (genvar term = 0; term < 4; term++) begin : g_zero
    assign sum_zero[term] = (sum[term] == 24'd0);
  end

  // A numerator equal to the denominator gives 2048, which the stepped bits cannot
  // show. That happens exactly when one side of the split is empty.
  assign x_full           = (sum_zero[0] & sum_zero[3]) ^ (sum_zero[1] & sum_zero[2]);
  assign y_full           = (sum_zero[0] & sum_zero[1]) ^ (sum_zero[2] & sum_zero[3]);
  assign denominator_zero = &sum_zero;

  // Noise alone gives the sum channel's prompt about 0.6 times the early and late
  // envelopes together, an aligned code about 1.0, so the threshold sits at 0.75
  assign side_sum      = {1'b0, sum[4]} + {1'b0, sum[5]};
  assign side_weighted = {1'b0, side_sum, 1'b0} + {2'b0, side_sum};
  assign code_lock     = {sum[8], 5'd0} > {2'b0, side_weighted};
  assign carrier_lock = !sum[7][23] && ({sum[7][22:0], 1'b0} > sum[6]);

  // DIVISION UNITS

  // Each lane has its own unit. A lane has at most one set of sums in flight, and
  // the sums of every lane can be in flight together when their periods end at once.
  logic [3:0]  unit_count   [NUM_LANES];
  logic [25:0] unit_divisor [NUM_LANES];
  logic [23:0] unit_power   [NUM_LANES];
  logic [NUM_LANES-1:0] unit_x_negative;
  logic [NUM_LANES-1:0] unit_y_negative;
  logic [NUM_LANES-1:0] unit_x_full;
  logic [NUM_LANES-1:0] unit_y_full;
  logic [NUM_LANES-1:0] unit_code_lock;
  logic [NUM_LANES-1:0] unit_carrier_lock;
  logic [NUM_LANES-1:0] unit_window_full;
  logic [NUM_LANES-1:0] unit_load;
  logic [NUM_LANES-1:0] unit_step;
  logic [NUM_LANES-1:0] unit_finish;
  logic [9:0]  unit_x_quotient [NUM_LANES];
  logic [9:0]  unit_y_quotient [NUM_LANES];
  logic [NUM_LANES-1:0] unit_x_last;
  logic [NUM_LANES-1:0] unit_y_last;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_unit
    assign unit_load[lane]   = sums_valid && (sums_lane == 3'(lane));
    assign unit_step[lane]   = (unit_count[lane] > 4'd1);
    assign unit_finish[lane] = (unit_count[lane] == 4'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_count[lane]        <= '0;
        unit_divisor[lane]      <= '0;
        unit_power[lane]        <= '0;
        unit_x_negative[lane]   <= 1'b0;
        unit_y_negative[lane]   <= 1'b0;
        unit_x_full[lane]       <= 1'b0;
        unit_y_full[lane]       <= 1'b0;
        unit_code_lock[lane]    <= 1'b0;
        unit_carrier_lock[lane] <= 1'b0;
        unit_window_full[lane]  <= 1'b0;
      end else if (unit_load[lane]) begin
        unit_count[lane]        <= UNIT_CYCLES;
        // A zero denominator comes only with zero numerators, and one gives them a zero quotient
        unit_divisor[lane]      <= denominator | 26'(denominator_zero);
        unit_power[lane]        <= sum[6];
        unit_x_negative[lane]   <= x_negative;
        unit_y_negative[lane]   <= y_negative;
        unit_x_full[lane]       <= x_full;
        unit_y_full[lane]       <= y_full;
        unit_code_lock[lane]    <= code_lock;
        unit_carrier_lock[lane] <= carrier_lock;
        unit_window_full[lane]  <= sums_full;
      end else if (unit_count[lane] != 4'd0) begin
        unit_count[lane] <= unit_count[lane] - 4'd1;
      end
    end

    qtr_divider #(
      .WIDTH (26),
      .BITS  (10)
    ) u_x_divider (
      .clk       (clk),
      .rst_n     (rst_n),
      .load      (unit_load[lane]),
      .step      (unit_step[lane]),
      .numerator (x_numerator),
      .divisor   (unit_divisor[lane]),
      .quotient  (unit_x_quotient[lane]),
      .next_bit  (unit_x_last[lane])
    );

    qtr_divider #(
      .WIDTH (26),
      .BITS  (10)
    ) u_y_divider (
      .clk       (clk),
      .rst_n     (rst_n),
      .load      (unit_load[lane]),
      .step      (unit_step[lane]),
      .numerator (y_numerator),
      .divisor   (unit_divisor[lane]),
      .quotient  (unit_y_quotient[lane]),
      .next_bit  (unit_y_last[lane])
    );
  end

  // ANGLE WORD

  // The last quotient bit is taken straight from the step logic as the word enters
  logic        arriving;
  logic [LANE_BITS-1:0] finish_lane;
  logic [11:0] x_magnitude;
  logic [11:0] y_magnitude;
  logic [15:0] x_angle;
  logic [15:0] y_angle;
  logic [62:0] new_word;
  logic        dropped_pending;

  always_comb begin
    arriving    = 1'b0;
    finish_lane = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (unit_finish[lane]) begin
        arriving    = 1'b1;
        finish_lane = LANE_BITS'(lane);
      end
    end
  end

  assign x_magnitude = unit_x_full[finish_lane] ? 12'd2048
                     : {1'b0, unit_x_quotient[finish_lane], unit_x_last[finish_lane]};
  assign y_magnitude = unit_y_full[finish_lane] ? 12'd2048
                     : {1'b0, unit_y_quotient[finish_lane], unit_y_last[finish_lane]};

  assign x_angle = unit_x_negative[finish_lane] ? -{4'd0, x_magnitude} : {4'd0, x_magnitude};
  assign y_angle = unit_y_negative[finish_lane] ? -{4'd0, y_magnitude} : {4'd0, y_magnitude};

  assign new_word = {dropped_pending, unit_carrier_lock[finish_lane], unit_code_lock[finish_lane],
                     unit_window_full[finish_lane], 3'(finish_lane), unit_power[finish_lane],
                     y_angle, x_angle};

  // QUEUE CONTROL

  logic [2:0] queue_count;
  logic       take;
  logic       queue_full;
  logic       drop;
  logic       enter;
  logic [2:0] write_slot;
  logic [2:0] next_count;

  assign take       = ang_valid && ang_ready;
  assign queue_full = (queue_count == 3'(NUM_LANES));
  assign drop       = arriving && queue_full && !take;
  assign enter      = arriving && !drop;
  assign write_slot = queue_count - 3'(take);
  assign next_count = queue_count + 3'(enter) - 3'(take);

  assign queue_gate_enable = enter || take;
  assign queue_words       = {1'b0, queue_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pulse      <= 1'b0;
      dropped_pending <= 1'b0;
    end else begin
      drop_pulse <= drop;
      if (drop) begin
        dropped_pending <= 1'b1;
      end else if (enter) begin
        dropped_pending <= 1'b0;
      end
    end
  end

  // OUTPUT QUEUE

  // Slot 0 is the head on ang_data. These flops run on the queue clock, which
  // ticks only at an edge where a word enters or leaves.
  logic [62:0] slot [NUM_LANES];

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < NUM_LANES; index++) begin
        slot[index] <= '0;
      end
      queue_count <= '0;
      ang_valid   <= 1'b0;
    end else begin
      for (int index = 0; index < NUM_LANES; index++) begin
        if (enter && (write_slot == 3'(index))) begin
          slot[index] <= new_word;
        end else if (take && (index < NUM_LANES - 1)) begin
          slot[index] <= slot[index + 1];
        end
      end
      queue_count <= next_count;
      ang_valid   <= (next_count != 3'd0);
    end
  end

  assign ang_data = {1'b0, slot[0]};

  // ACTIVITY

  always_comb begin
    busy = drop_pulse;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      busy = busy || (unit_count[lane] != 4'd0);
    end
  end

endmodule
