// Shared discriminator and loop-filter unit that serves the dumps of every lane.
module qtr_loop #(
  parameter int NUM_LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_LANES-1:0]      dump_req,
  input  logic [NUM_LANES*384-1:0]  dump_words,
  input  logic [NUM_LANES-1:0]      dump_first,
  input  logic [NUM_LANES-1:0]      dump_full,
  input  logic [NUM_LANES*144-1:0]  old_terms,
  output logic [NUM_LANES-1:0]      dump_grant,

  output logic [NUM_LANES-1:0]      hist_push,
  output logic [143:0]              hist_terms,

  output logic [NUM_LANES-1:0]      rate_push,
  output logic [31:0]               rate_carrier,
  output logic [31:0]               rate_code,

  input  logic                      carrier_closed,
  input  logic                      code_closed,
  input  logic [3:0]                dump_shift,
  input  logic [19:0]               gains,
  input  logic [NUM_LANES*32-1:0]   carrier_base,
  input  logic [NUM_LANES*32-1:0]   code_base,
  input  logic [NUM_LANES*13-1:0]   code_length,

  output logic                      sums_valid,
  output logic [2:0]                sums_lane,
  output logic [215:0]              sums,
  output logic                      sums_full,

  output logic                      latency_valid,
  output logic [7:0]                latency,

  output logic                      busy
);

  // Dump words taken in each half, arranged as the envelope pairs
  localparam int FIRST_HALF  [6] = '{0, 4, 1, 5, 2, 6};
  localparam int SECOND_HALF [6] = '{3, 7, 8, 9, 10, 11};

  localparam int LANE_BITS = (NUM_LANES > 4) ? 3 : 2;

  localparam logic [3:0] DIVIDE_CYCLES = 4'd10;    // edges from taking an entry to its last bit

  // LANE VIEWS

  logic [31:0] lane_word     [NUM_LANES][12];
  logic [15:0] lane_old_term [NUM_LANES][9];
  logic [31:0] lane_carrier_base [NUM_LANES];
  logic [31:0] lane_code_base    [NUM_LANES];
  logic [12:0] lane_code_length  [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_view
    for (genvar word = 0; word < 12; word++) begin : g_word
      assign lane_word[lane][word] = dump_words[384*lane + 32*word +: 32];
    end
    for (genvar term = 0; term < 9; term++) begin : g_term
      assign lane_old_term[lane][term] = old_terms[144*lane + 16*term +: 16];
    end
    assign lane_carrier_base[lane] = carrier_base[32*lane +: 32];
    assign lane_code_base[lane]    = code_base[32*lane +: 32];
    assign lane_code_length[lane]  = code_length[13*lane +: 13];
  end

  // ARBITER

  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] pick_lane;
  logic        pick_valid;
  logic        front_free;
  logic [3:0]  wait_count [NUM_LANES];
  logic [7:0]  cycle_count;

  assign front_free = ~|dump_grant;

  // Search from the lane after the last grant, so the nearest request wins
  always_comb begin
    pick_lane  = last_lane;
    pick_valid = 1'b0;
    for (int offset = NUM_LANES; offset >= 1; offset--) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (dump_req[lane] && ((int'(last_lane) + offset == lane)
                            || (int'(last_lane) + offset == lane + NUM_LANES))) begin
          pick_lane  = LANE_BITS'(lane);
          pick_valid = 1'b1;
        end
      end
    end
  end

  // Cycles each request has waited, from the edge after its dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        wait_count[lane] <= '0;
      end
      cycle_count <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        wait_count[lane] <= dump_req[lane] ? wait_count[lane] + 4'd1 : 4'd0;
      end
      cycle_count <= cycle_count + 8'd1;
    end
  end

  // FRONT STAGE CONTROL

  logic [4:1] front_valid;
  logic [LANE_BITS-1:0] front_lane [5];
  logic [3:0] front_wait  [5];
  logic [4:1] front_first;
  logic [4:1] front_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_grant <= '0;
      last_lane  <= LANE_BITS'(NUM_LANES - 1);
      for (int stage = 0; stage < 5; stage++) begin
        front_lane[stage] <= '0;
        front_wait[stage] <= '0;
      end
      front_valid <= '0;
      front_first <= '0;
      front_full  <= '0;
    end else begin
      dump_grant <= '0;
      if (front_free && pick_valid) begin
        dump_grant[pick_lane] <= 1'b1;
        last_lane             <= pick_lane;
        front_lane[0]         <= pick_lane;
        front_wait[0]         <= wait_count[pick_lane];
      end
      for (int stage = 1; stage < 5; stage++) begin
        front_lane[stage] <= front_lane[stage-1];
        front_wait[stage] <= front_wait[stage-1];
      end
      front_valid <= {front_valid[3:1], |dump_grant};
      front_first <= {front_first[3:1], dump_first[front_lane[0]]};
      front_full  <= {front_full[3:1], dump_full[front_lane[0]]};
    end
  end

  // DUMP READ

  logic [31:0] raw_word [6];
  logic        second_half;

  assign second_half = front_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 6; slot++) begin
        raw_word[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 6; slot++) begin
        raw_word[slot] <= second_half ? lane_word[front_lane[0]][SECOND_HALF[slot]]
                                      : lane_word[front_lane[0]][FIRST_HALF[slot]];
      end
    end
  end

  // SCALING

  // Only the sixteen kept bits are shifted. The word overflows when any bit from
  // 15 + shift upwards differs from its sign.
  logic [15:0] scaled [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 6; slot++) begin
        scaled[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 6; slot++) begin
        logic [16:0] upper_mask;
        logic        overflow;
        upper_mask = 17'h1ffff << dump_shift;
        overflow   = |((raw_word[slot][31:15] ^ {17{raw_word[slot][31]}}) & upper_mask);
        if (overflow) begin
          scaled[slot] <= raw_word[slot][31] ? 16'h8000 : 16'h7fff;
        end else begin
          scaled[slot] <= 16'(raw_word[slot] >> dump_shift);
        end
      end
    end
  end

  // ENVELOPES

  logic [15:0] envelope      [3];
  logic [15:0] envelope_low  [3];    // terms 0 to 2
  logic [15:0] envelope_high [3];    // terms 3 to 5

  for (genvar unit = 0; unit < 3; unit++) begin : g_envelope
    qtr_envelope u_envelope (
      .in_phase   (scaled[2*unit]),
      .quadrature (scaled[2*unit+1]),
      .envelope   (envelope[unit])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int unit = 0; unit < 3; unit++) begin
        envelope_low[unit]  <= '0;
        envelope_high[unit] <= '0;
      end
    end else begin
      for (int unit = 0; unit < 3; unit++) begin
        if (front_valid[2]) begin
          envelope_low[unit] <= envelope[unit];
        end
        if (front_valid[3]) begin
          envelope_high[unit] <= envelope[unit];
        end
      end
    end
  end

  // PROMPT SUMS

  logic signed [17:0] ip_partial;
  logic signed [17:0] qp_partial;
  logic signed [17:0] ip_total;
  logic signed [17:0] qp_total;
  logic        [17:0] ip_magnitude;
  logic        [17:0] qp_magnitude;
  logic               ip_negative;
  logic               qp_negative;
  logic        [17:0] power_partial;

  assign ip_total = ip_partial + 18'(signed'(scaled[0]));
  assign qp_total = qp_partial + 18'(signed'(scaled[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_partial    <= '0;
      qp_partial    <= '0;
      ip_magnitude  <= '0;
      qp_magnitude  <= '0;
      ip_negative   <= 1'b0;
      qp_negative   <= 1'b0;
      power_partial <= '0;
    end else begin
      ip_partial    <= 18'(signed'(scaled[0])) + 18'(signed'(scaled[2])) + 18'(signed'(scaled[4]));
      qp_partial    <= 18'(signed'(scaled[1])) + 18'(signed'(scaled[3])) + 18'(signed'(scaled[5]));
      ip_magnitude  <= ip_total[17] ? 18'(-ip_total) : 18'(ip_total);
      qp_magnitude  <= qp_total[17] ? 18'(-qp_total) : 18'(qp_total);
      ip_negative   <= ip_total[17];
      qp_negative   <= qp_total[17];
      power_partial <= 18'(envelope_low[0]) + 18'(envelope_low[1]) + 18'(envelope_low[2]);
    end
  end

  // OLD TERMS

  logic [15:0] old_term [9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int term = 0; term < 9; term++) begin
        old_term[term] <= '0;
      end
    end else begin
      for (int term = 0; term < 9; term++) begin
        old_term[term] <= lane_old_term[front_lane[3]][term];
      end
    end
  end

  // TERMS AND SLIDING SUMS

  logic signed [18:0] lock_difference;
  logic signed [16:0] lock_scaled;
  logic [18:0]        prompt_magnitude;
  logic [15:0]        term        [9];
  logic [23:0]        sum_store   [NUM_LANES][9];
  logic [23:0]        current_sum [9];
  logic [23:0]        updated_sum [9];

  assign lock_difference = signed'({1'b0, ip_magnitude}) - signed'({1'b0, qp_magnitude});
  assign lock_scaled     = 17'(lock_difference >>> 2);

  assign prompt_magnitude = {1'b0, ip_magnitude} + {1'b0, qp_magnitude};

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      term[unit]     = envelope_low[unit];
      term[unit + 3] = envelope_high[unit];
    end
    term[6] = 16'((power_partial + 18'(envelope_high[0])) >> 2);
    term[7] = (lock_scaled[16] != lock_scaled[15]) ? 16'h7fff : lock_scaled[15:0];
    term[8] = prompt_magnitude[18:3];
  end

  // Term 7 is signed and the others unsigned
  always_comb begin
    for (int term_index = 0; term_index < 9; term_index++) begin
      logic [23:0] previous;
      logic [23:0] new_term;
      logic [23:0] expired_term;
      current_sum[term_index] = sum_store[front_lane[4]][term_index];
      previous = front_first[4] ? 24'd0 : current_sum[term_index];
      if (term_index == 7) begin
        new_term     = 24'(signed'(term[term_index]));
        expired_term = 24'(signed'(old_term[term_index]));
      end else begin
        new_term     = {8'd0, term[term_index]};
        expired_term = {8'd0, old_term[term_index]};
      end
      updated_sum[term_index] = previous + new_term - expired_term;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int term_index = 0; term_index < 9; term_index++) begin
          sum_store[lane][term_index] <= '0;
        end
      end
    end else if (front_valid[4]) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (front_lane[4] == LANE_BITS'(lane)) begin
          for (int term_index = 0; term_index < 9; term_index++) begin
            sum_store[lane][term_index] <= updated_sum[term_index];
          end
        end
      end
    end
  end

  // The lane index of the last stage holds for the cycle after the update, so the
  // sums are read straight from the store instead of a copy
  assign sums_lane = 3'(front_lane[4]);

  for (genvar term_index = 0; term_index < 9; term_index++) begin : g_sums
    assign sums[24*term_index +: 24] = current_sum[term_index];
  end

  // TERM OUTPUTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_push  <= '0;
      hist_terms <= '0;
      sums_valid <= 1'b0;
      sums_full  <= 1'b0;
    end else begin
      hist_push <= '0;
      if (front_valid[4]) begin
        hist_push[front_lane[4]] <= 1'b1;
      end
      for (int term_index = 0; term_index < 9; term_index++) begin
        hist_terms[16*term_index +: 16] <= term[term_index];
      end
      sums_valid <= front_valid[4];
      sums_full  <= front_full[4];
    end
  end

  // BACK-STAGE QUEUE

  localparam int ENTRY_BITS = 16 + 16 + 18 + 18 + 1 + LANE_BITS + 1 + 8;

  logic [ENTRY_BITS-1:0] entry [NUM_LANES];
  logic [ENTRY_BITS-1:0] entry_in;
  logic [ENTRY_BITS-1:0] entry_out;
  logic [LANE_BITS-1:0] write_index;
  logic [LANE_BITS-1:0] read_index;
  logic [2:0]            fill;
  logic                  take_entry;
  logic [7:0]            dump_stamp;

  // The dump edge, counted back over the wait and the five front-stage edges
  assign dump_stamp = cycle_count - 8'd5 - 8'(front_wait[4]);

  assign entry_in = {dump_stamp, front_first[4], front_lane[4], ip_negative ^ qp_negative,
                     qp_magnitude, ip_magnitude, envelope_high[2], envelope_high[1]};

  assign entry_out = entry[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < NUM_LANES; slot++) begin
        entry[slot] <= '0;
      end
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
    end else begin
      if (front_valid[4]) begin
        entry[write_index] <= entry_in;
        write_index        <= (write_index == LANE_BITS'(NUM_LANES - 1)) ? '0 : write_index + 1'b1;
      end
      if (take_entry) begin
        read_index <= (read_index == LANE_BITS'(NUM_LANES - 1)) ? '0 : read_index + 1'b1;
      end
      fill <= fill + 3'(front_valid[4]) - 3'(take_entry);
    end
  end

  // DISCRIMINATOR DIVISION

  logic [15:0] early_term;
  logic [15:0] late_term;
  logic [17:0] head_ip;
  logic [17:0] head_qp;
  logic        head_carrier_negative;
  logic [LANE_BITS-1:0] head_lane;
  logic        head_first;
  logic [7:0]  head_stamp;

  assign {head_stamp, head_first, head_lane, head_carrier_negative,
          head_qp, head_ip, late_term, early_term} = entry_out;

  logic [3:0]  divide_count;
  logic        divide_step;
  logic        divide_finish;
  logic [16:0] code_difference;
  logic [15:0] code_numerator;
  logic [16:0] code_denominator;
  logic        code_zero;
  logic [18:0] carrier_denominator;
  logic        carrier_zero;

  logic [16:0] code_divisor;
  logic [18:0] carrier_divisor;
  logic        code_negative;
  logic        code_full;
  logic        carrier_negative;
  logic        carrier_full;
  logic [LANE_BITS-1:0] divide_lane;
  logic        divide_first;
  logic [7:0]  divide_stamp;
  logic [8:0]  code_quotient;
  logic [8:0]  carrier_quotient;
  logic        code_last;
  logic        carrier_last;

  // Nine bits are stepped and the tenth is taken from the step logic at the
  // tenth edge, so the next entry can start at the eleventh edge
  assign take_entry    = (divide_count == 4'd0) && (fill != 3'd0);
  assign divide_step   = (divide_count > 4'd1);
  assign divide_finish = (divide_count == 4'd1);

  assign code_difference     = {1'b0, early_term} - {1'b0, late_term};
  assign code_numerator      = code_difference[16] ? 16'(-code_difference) : code_difference[15:0];
  assign code_denominator    = {1'b0, early_term} + {1'b0, late_term};
  assign code_zero           = (early_term == 16'd0) && (late_term == 16'd0);
  assign carrier_denominator = {1'b0, head_ip} + {1'b0, head_qp};
  assign carrier_zero        = (head_ip == 18'd0) && (head_qp == 18'd0);

  // A zero divisor comes only with a zero numerator, so a divisor of one gives the
  // required zero quotient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count     <= '0;
      code_divisor     <= '0;
      carrier_divisor  <= '0;
      code_negative    <= 1'b0;
      code_full        <= 1'b0;
      carrier_negative <= 1'b0;
      carrier_full     <= 1'b0;
      divide_lane      <= '0;
      divide_first     <= 1'b0;
      divide_stamp     <= '0;
    end else if (take_entry) begin
      divide_count     <= DIVIDE_CYCLES;
      code_divisor     <= code_denominator | 17'(code_zero);
      carrier_divisor  <= carrier_denominator | 19'(carrier_zero);
      code_negative    <= code_difference[16];
      code_full        <= (early_term == 16'd0) ^ (late_term == 16'd0);
      carrier_negative <= head_carrier_negative;
      carrier_full     <= (head_ip == 18'd0) && (head_qp != 18'd0);
      divide_lane      <= head_lane;
      divide_first     <= head_first;
      divide_stamp     <= head_stamp;
    end else if (divide_count != 4'd0) begin
      divide_count <= divide_count - 4'd1;
    end
  end

  qtr_divider #(
    .WIDTH (17),
    .BITS  (9)
  ) u_code_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (take_entry),
    .step      (divide_step),
    .numerator ({1'b0, code_numerator}),
    .divisor   (code_divisor),
    .quotient  (code_quotient),
    .next_bit  (code_last)
  );

  qtr_divider #(
    .WIDTH (19),
    .BITS  (9)
  ) u_carrier_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (take_entry),
    .step      (divide_step),
    .numerator ({1'b0, head_qp}),
    .divisor   (carrier_divisor),
    .quotient  (carrier_quotient),
    .next_bit  (carrier_last)
  );

  // LOOP FILTERS

  logic [4:1]         filter_valid;
  logic signed [11:0] code_error;
  logic signed [11:0] carrier_error;
  logic [LANE_BITS-1:0] filter_lane;
  logic               filter_first;
  logic [7:0]         filter_stamp;
  logic [10:0]        code_magnitude;
  logic [10:0]        carrier_magnitude;
  logic [31:0]        carrier_integrator [NUM_LANES];
  logic [31:0]        code_integrator    [NUM_LANES];
  logic [4:0]         kp_c;
  logic [4:0]         ki_c;
  logic [4:0]         kp_k;
  logic [4:0]         ki_k;

  assign {ki_k, kp_k, ki_c, kp_c} = gains;

  // Full scale is exactly 1024, which the ten stepped bits cannot show
  assign code_magnitude    = code_full ? 11'd1024 : {1'b0, code_quotient, code_last};
  assign carrier_magnitude = carrier_full ? 11'd1024 : {1'b0, carrier_quotient, carrier_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid  <= '0;
      code_error    <= '0;
      carrier_error <= '0;
      filter_lane   <= '0;
      filter_first  <= 1'b0;
      filter_stamp  <= '0;
    end else begin
      filter_valid <= {filter_valid[3:1], divide_finish};
      if (divide_finish) begin
        code_error    <= !code_closed ? 12'sd0
                       : code_negative ? -signed'({1'b0, code_magnitude}) : signed'({1'b0, code_magnitude});
        carrier_error <= !carrier_closed ? 12'sd0
                       : carrier_negative ? -signed'({1'b0, carrier_magnitude}) : signed'({1'b0, carrier_magnitude});
        filter_lane   <= divide_lane;
        filter_first  <= divide_first;
        filter_stamp  <= divide_stamp;
      end
    end
  end

  // One shift and sum serves four steps on successive edges: carrier integrator,
  // code integrator, carrier rate and code rate. The code gains are right shifts,
  // made as left shifts into the code integrator's fraction bits.
  localparam int CODE_FRACTION = 14;

  logic               carrier_phase;
  logic               rate_phase;
  logic signed [11:0] filter_error;
  logic [4:0]         filter_shift;
  logic               filter_open;
  logic [31:0]        filter_integrator;
  logic signed [33:0] filter_base;
  logic [31:0]        shifted_error;
  logic signed [33:0] filter_sum;
  logic [31:0]        saturated_sum;
  logic signed [19:0] code_sum;
  logic [16:0]        rate_ceiling;
  logic [16:0]        lane_ceiling;

  assign carrier_phase = filter_valid[1] || filter_valid[3];
  assign rate_phase    = filter_valid[3] || filter_valid[4];

  assign filter_error = carrier_phase ? carrier_error : code_error;

  always_comb begin
    filter_shift = ki_c;
    filter_open  = 1'b0;
    if (filter_valid[2]) begin
      filter_shift = 5'(CODE_FRACTION) - ki_k;
      filter_open  = (ki_k > 5'(CODE_FRACTION));
    end else if (filter_valid[3]) begin
      filter_shift = kp_c;
    end else if (filter_valid[4]) begin
      filter_shift = 5'(CODE_FRACTION) - kp_k;
      filter_open  = (kp_k > 5'(CODE_FRACTION));
    end
  end

  always_comb begin
    filter_integrator = carrier_phase ? carrier_integrator[filter_lane] : code_integrator[filter_lane];
    if (filter_first && !rate_phase) begin
      filter_integrator = 32'd0;
    end
  end

  always_comb begin
    filter_base = '0;
    if (filter_valid[3]) begin
      filter_base = 34'(signed'(lane_carrier_base[filter_lane]));
    end else if (filter_valid[4]) begin
      filter_base = {lane_code_base[filter_lane][19:0], 14'd0};
    end
  end

  assign shifted_error = filter_open ? 32'd0 : 32'(filter_error) << filter_shift;

  // The code sums are taken over signed values before they saturate or clamp, and
  // the carrier results keep their low 32 bits
  assign filter_sum = filter_base + 34'(signed'(filter_integrator)) + 34'(signed'(shifted_error));

  assign saturated_sum = (filter_sum[33:31] == 3'b000 || filter_sum[33:31] == 3'b111) ? filter_sum[31:0]
                       : filter_sum[33] ? 32'h80000000 : 32'h7fffffff;

  assign code_sum = filter_sum[33:14];

  // Closed-loop code rate ceiling, so that no period is shorter than 80 samples
  always_comb begin
    case (lane_code_length[filter_lane])
      13'd0:   rate_ceiling = 17'd6553;
      13'd1:   rate_ceiling = 17'd13107;
      13'd2:   rate_ceiling = 17'd19660;
      13'd3:   rate_ceiling = 17'd26214;
      13'd4:   rate_ceiling = 17'd32768;
      13'd5:   rate_ceiling = 17'd39321;
      13'd6:   rate_ceiling = 17'd45875;
      13'd7:   rate_ceiling = 17'd52428;
      13'd8:   rate_ceiling = 17'd58982;
      13'd9:   rate_ceiling = 17'd65536;
      13'd10:  rate_ceiling = 17'd72089;
      13'd11:  rate_ceiling = 17'd78643;
      13'd12:  rate_ceiling = 17'd85196;
      13'd13:  rate_ceiling = 17'd91750;
      13'd14:  rate_ceiling = 17'd98304;
      13'd15:  rate_ceiling = 17'd104857;
      13'd16:  rate_ceiling = 17'd111411;
      13'd17:  rate_ceiling = 17'd117964;
      13'd18:  rate_ceiling = 17'd124518;
      default: rate_ceiling = 17'd131071;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        carrier_integrator[lane] <= '0;
        code_integrator[lane]    <= '0;
      end
      lane_ceiling <= '0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (filter_lane == LANE_BITS'(lane)) begin
          if (filter_valid[1]) begin
            carrier_integrator[lane] <= filter_sum[31:0];
          end
          if (filter_valid[2]) begin
            code_integrator[lane] <= saturated_sum;
          end
        end
      end
      if (filter_valid[1]) begin
        lane_ceiling <= rate_ceiling;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_push     <= '0;
      rate_carrier  <= '0;
      rate_code     <= '0;
      latency_valid <= 1'b0;
      latency       <= '0;
    end else begin
      rate_push     <= '0;
      latency_valid <= filter_valid[4];
      if (filter_valid[3]) begin
        rate_carrier <= filter_sum[31:0];
      end
      if (filter_valid[4]) begin
        rate_push[filter_lane] <= 1'b1;
        if (code_sum < 20'sd16384) begin
          rate_code <= 32'd16384;
        end else if (code_sum > signed'({3'b0, lane_ceiling})) begin
          rate_code <= 32'(lane_ceiling);
        end else begin
          rate_code <= 32'(code_sum[16:0]);
        end
        // The rates load three edges after this one
        latency <= cycle_count + 8'd3 - filter_stamp;
      end
    end
  end

  // ACTIVITY

  assign busy = (|dump_grant) || (|front_valid) || (|hist_push) || sums_valid
             || (fill != 3'd0) || (divide_count != 4'd0) || (|filter_valid) || (|rate_push) || latency_valid;

endmodule
