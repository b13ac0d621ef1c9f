// Correlator lane for one beacon, with its code and history memories behind its own clock gate.
module qtr_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ram_block_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         lane_enable,
  input  logic [12:0]  code_length,
  input  logic [31:0]  carrier_base,
  input  logic [31:0]  code_base,
  input  logic         bus_valid,
  input  logic [47:0]  bus_quad,
  input  logic [13:0]  bus_sum,
  output logic         dump_req,
  output logic [383:0] dump_words,
  output logic         dump_first,
  output logic         dump_full,
  output logic [143:0] old_terms,
  input  logic         dump_grant,
  input  logic         hist_push,
  input  logic [143:0] hist_terms,
  input  logic         rate_push,
  input  logic [31:0]  rate_carrier,
  input  logic [31:0]  rate_code,
  input  logic         win_req,
  input  logic         win_write,
  input  logic         win_hist,
  input  logic [8:0]   win_addr,
  input  logic [31:0]  win_wdata,
  output logic         win_ack,
  output logic [31:0]  win_rdata,
  output logic         running,
  output logic         busy,
  output logic [31:0]  carrier_rate_now,
  output logic [31:0]  code_rate_now
);

  logic lane_clk;
  logic gate_enable;
  logic start;
  logic step;

  logic        arrival_valid;
  logic [47:0] arrival_quad;
  logic [13:0] arrival_sum;

  logic [6:0] cos_magnitude;
  logic [6:0] sin_magnitude;
  logic       cos_negative;
  logic       sin_negative;
  logic       code_fetch;
  logic [7:0] code_fetch_address;
  logic       code_ready;
  logic       code_busy;
  logic       prompt_chip;
  logic       early_chip;
  logic       late_chip;
  logic       period_end;

  logic [6:0]         cos_weight;
  logic [6:0]         sin_weight;
  logic [5:0]         subtract;            // prompt, early, late against cosine and sine
  logic signed [19:0] cos_product [4];
  logic signed [19:0] sin_product [4];
  logic signed [21:0] sum_cos_product;
  logic signed [21:0] sum_sin_product;
  logic               mix_enable;          // the lane samples, so the accumulators run
  logic               mix_last;
  logic [5:0]         mix_carry;
  logic signed [19:0] prompt_cos [4];
  logic signed [19:0] prompt_sin [4];
  logic signed [21:0] early_cos;
  logic signed [21:0] early_sin;
  logic signed [21:0] late_cos;
  logic signed [21:0] late_sin;

  logic              dump_load;
  logic [11:0][31:0] word_product;
  logic [11:0]       word_carry;
  logic [11:0][31:0] accumulator;
  logic [11:0][31:0] accumulator_sum;
  logic [11:0][31:0] dump_register;

  logic [5:0] count_slot;
  logic       count_wrapped;               // 64 dumps or more since the start
  logic [5:0] write_slot;
  logic       dump_in_flight;

  logic        rate_pending;
  logic [31:0] pushed_carrier;
  logic [31:0] pushed_code;

  logic        code_enable;
  logic        code_write;
  logic [7:0]  code_address;
  logic [31:0] code_read_data;
  logic [31:0] code_capture;

  logic [7:0][15:0] term_buffer;
  logic [15:0]      prompt_buffer;    // term 8, the upper half of word 6
  logic             history_active;
  logic [4:0]       history_step;
  logic             history_shift;
  logic [15:0]      history_shift_in;
  logic             history_write_enable;
  logic [8:0]       history_write_address;
  logic             history_write_sign;
  logic             history_write_prompt;
  logic             history_read_enable;
  logic [8:0]       history_read_address;
  logic [31:0]      history_read_data;
  logic [31:0]      history_capture;

  logic window_start;
  logic window_issued;
  logic window_accessed;
  logic window_history;

  // CLOCK GATE
  // The gate stays open while running so that the edge which sees the enable fall also stops the lane.
  assign gate_enable = lane_enable || running || busy || code_busy || win_req || window_issued || window_accessed || win_ack || !rst_n;

  qtr_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // LANE CONTROL
  assign start = lane_enable && !running && !busy;
  assign step = arrival_valid && running && lane_enable && code_ready;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (!lane_enable) begin
      running <= 1'b0;
    end
  end

  // ARRIVAL REGISTER
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_quad <= '0;
      arrival_sum <= '0;
    end else begin
      arrival_valid <= bus_valid;
      arrival_quad <= bus_quad;
      arrival_sum <= bus_sum;
    end
  end

  // NUMERICALLY CONTROLLED OSCILLATORS
  qtr_carrier_nco u_carrier_nco (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .clear         (start),
    .step          (step),
    .rate          (carrier_rate_now),
    .cos_magnitude (cos_magnitude),
    .cos_negative  (cos_negative),
    .sin_magnitude (sin_magnitude),
    .sin_negative  (sin_negative)
  );

  qtr_code_nco u_code_nco (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .start         (start),
    .step          (step),
    .rate          (code_rate_now),
    .code_length   (code_length),
    .code_word     (code_capture),
    .fetch         (code_fetch),
    .fetch_address (code_fetch_address),
    .ready         (code_ready),
    .busy          (code_busy),
    .prompt_chip   (prompt_chip),
    .early_chip    (early_chip),
    .late_chip     (late_chip),
    .period_end    (period_end)
  );

  // MIXER
  // The table sign and the chip sign invert each product here, and the matching carry completes the subtraction
  // in the accumulator. Cycles without a sample get zero weights, so the accumulators add in every cycle.
  assign cos_weight = arrival_valid ? cos_magnitude : 7'd0;
  assign sin_weight = arrival_valid ? sin_magnitude : 7'd0;

  // chip and table signs
  assign subtract[0] = prompt_chip ^ cos_negative;
  assign subtract[1] = prompt_chip ^ !sin_negative;
  assign subtract[2] = early_chip ^ cos_negative;
  assign subtract[3] = early_chip ^ !sin_negative;
  assign subtract[4] = late_chip ^ cos_negative;
  assign subtract[5] = late_chip ^ !sin_negative;

  // products
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cos_product[i] = signed'(arrival_quad[12*i +: 12]) * signed'({1'b0, cos_weight});
      sin_product[i] = signed'(arrival_quad[12*i +: 12]) * signed'({1'b0, sin_weight});
    end
    sum_cos_product = signed'(arrival_sum) * signed'({1'b0, cos_weight});
    sum_sin_product = signed'(arrival_sum) * signed'({1'b0, sin_weight});
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_enable <= 1'b0;
      mix_last <= 1'b0;
      mix_carry <= '0;
      for (int i = 0; i < 4; i++) begin
        prompt_cos[i] <= '0;
        prompt_sin[i] <= '0;
      end
      early_cos <= '0;
      early_sin <= '0;
      late_cos <= '0;
      late_sin <= '0;
    end else begin
      mix_enable <= running && lane_enable && code_ready;
      mix_last <= step && period_end;
      mix_carry <= subtract;
      for (int i = 0; i < 4; i++) begin
        prompt_cos[i] <= cos_product[i] ^ {20{subtract[0]}};
        prompt_sin[i] <= sin_product[i] ^ {20{subtract[1]}};
      end
      early_cos <= sum_cos_product ^ {22{subtract[2]}};
      early_sin <= sum_sin_product ^ {22{subtract[3]}};
      late_cos <= sum_cos_product ^ {22{subtract[4]}};
      late_sin <= sum_sin_product ^ {22{subtract[5]}};
    end
  end

  // COHERENT ACCUMULATORS
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word_product[i] = 32'(prompt_cos[i]);
      word_product[i+4] = 32'(prompt_sin[i]);
      word_carry[i] = mix_carry[0];
      word_carry[i+4] = mix_carry[1];
    end
    word_product[8] = 32'(early_cos);
    word_product[9] = 32'(early_sin);
    word_product[10] = 32'(late_cos);
    word_product[11] = 32'(late_sin);
    for (int j = 0; j < 4; j++) begin
      word_carry[8+j] = mix_carry[2+j];
    end
  end

  // twelve adders
  always_comb begin
    for (int w = 0; w < 12; w++) begin
      accumulator_sum[w] = accumulator[w] + word_product[w] + 32'(word_carry[w]);
    end
  end

  // A period end seen at the edge that also sees the lane disabled is dropped with the partial period.
  assign dump_load = mix_last && lane_enable;

  // The sums stay at zero until the lane samples, which also clears them at the start.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (!mix_enable || dump_load) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_sum;
    end
  end

  // DUMP REGISTERS
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_register <= '0;
    end else if (dump_load) begin
      dump_register <= accumulator_sum;
    end
  end

  assign dump_words = dump_register;

  // DUMP COUNT
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_slot <= '0;
      count_wrapped <= 1'b0;
      write_slot <= '0;
      dump_first <= 1'b0;
      dump_full <= 1'b0;
    end else if (start) begin
      count_slot <= '0;
      count_wrapped <= 1'b0;
    end else if (dump_load) begin
      count_slot <= count_slot + 6'd1;
      write_slot <= count_slot;
      dump_first <= (count_slot == 6'd0) && !count_wrapped;
      dump_full <= (count_slot == 6'd63) || count_wrapped;
      if (count_slot == 6'd63) begin
        count_wrapped <= 1'b1;
      end
    end
  end

  // DUMP REQUEST
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_req <= 1'b0;
    end else if (dump_load) begin
      dump_req <= 1'b1;
    end else if (dump_grant) begin
      dump_req <= 1'b0;
    end
  end

  // The dump stays in flight until its rate write-back, applied or not, has passed.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_in_flight <= 1'b0;
    end else if (dump_load) begin
      dump_in_flight <= 1'b1;
    end else if (rate_pending) begin
      dump_in_flight <= 1'b0;
    end
  end

  assign busy = dump_req || dump_in_flight || history_active;

  // RATE REGISTERS
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_pending <= 1'b0;
      pushed_carrier <= '0;
      pushed_code <= '0;
    end else begin
      rate_pending <= rate_push;
      if (rate_push) begin
        pushed_carrier <= rate_carrier;
        pushed_code <= rate_code;
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_rate_now <= '0;
      code_rate_now <= '0;
    end else if (start) begin
      carrier_rate_now <= carrier_base;
      code_rate_now <= code_base;
    end else if (rate_pending && running && lane_enable) begin
      carrier_rate_now <= pushed_carrier;
      code_rate_now <= pushed_code;
    end
  end

  // CODE MEMORY
  // Write data comes straight from the register file, which holds it with the request.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_enable <= 1'b0;
      code_write <= 1'b0;
      code_address <= '0;
    end else if (code_fetch) begin
      code_enable <= 1'b1;
      code_write <= 1'b0;
      code_address <= code_fetch_address;
    end else if (window_start && !win_hist) begin
      code_enable <= 1'b1;
      code_write <= win_write;
      code_address <= win_addr[7:0];
    end else begin
      code_enable <= 1'b0;
      code_write <= 1'b0;
    end
  end

  qtr_code_ram u_code_ram (
    .clk       (lane_clk),
    .block_n   (ram_block_n),
    .scan_mode (scan_mode),
    .en        (code_enable),
    .we        (code_write),
    .addr      (code_address),
    .wdata     (win_wdata),
    .rdata     (code_read_data)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_capture <= '0;
    end else begin
      code_capture <= code_read_data;
    end
  end

  // HISTORY SEQUENCE
  // Steps 0 to 7 write the pushed terms to the dump's slot. Steps 7 to 14 address the next slot, and its words
  // are shifted in at steps 10 to 17.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_active <= 1'b0;
      history_step <= '0;
    end else if (hist_push) begin
      history_active <= 1'b1;
      history_step <= '0;
    end else if (history_active) begin
      history_step <= history_step + 5'd1;
      if (history_step == 5'd17) begin
        history_active <= 1'b0;
      end
    end
  end

  assign history_shift = history_active && (history_step <= 5'd7 || history_step >= 5'd10);
  assign history_shift_in = (history_step >= 5'd10 && count_wrapped) ? history_capture[15:0] : 16'd0;

  // The same registers hold the pushed terms on their way out and the next slot's old terms.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_buffer <= '0;
    end else if (start) begin
      term_buffer <= '0;
    end else if (hist_push) begin
      term_buffer <= hist_terms[127:0];
    end else if (history_shift) begin
      term_buffer <= {history_shift_in, term_buffer[7:1]};
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_buffer <= '0;
    end else if (start) begin
      prompt_buffer <= '0;
    end else if (hist_push) begin
      prompt_buffer <= hist_terms[143:128];
    end else if (history_active && history_step == 5'd16) begin
      prompt_buffer <= count_wrapped ? history_capture[31:16] : 16'd0;
    end
  end

  assign old_terms = {prompt_buffer, term_buffer};

  // HISTORY WRITE PORT
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_write_enable <= 1'b0;
      history_write_address <= '0;
      history_write_sign <= 1'b0;
      history_write_prompt <= 1'b0;
    end else if (hist_push) begin
      history_write_enable <= 1'b1;
      history_write_address <= {write_slot, 3'd0};
      history_write_sign <= 1'b0;
      history_write_prompt <= 1'b0;
    end else if (history_active && history_step <= 5'd6) begin
      history_write_address[2:0] <= history_step[2:0] + 3'd1;
      history_write_sign <= (history_step == 5'd6) && term_buffer[1][15];
      history_write_prompt <= (history_step == 5'd5);
    end else begin
      history_write_enable <= 1'b0;
      history_write_sign <= 1'b0;
      history_write_prompt <= 1'b0;
    end
  end

  // HISTORY READ PORT
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_read_enable <= 1'b0;
      history_read_address <= '0;
    end else if (history_active && history_step >= 5'd7 && history_step <= 5'd14) begin
      history_read_enable <= 1'b1;
      history_read_address <= {count_slot, history_step[2:0] + 3'd1};
    end else if (window_start && win_hist) begin
      history_read_enable <= 1'b1;
      history_read_address <= win_addr;
    end else begin
      history_read_enable <= 1'b0;
    end
  end

  qtr_history_ram u_history_ram (
    .clk        (lane_clk),
    .block_n    (ram_block_n),
    .scan_mode  (scan_mode),
    .read_en    (history_read_enable),
    .read_addr  (history_read_address),
    .read_data  (history_read_data),
    .write_en   (history_write_enable),
    .write_addr (history_write_address),
    .write_data ({history_write_prompt ? prompt_buffer : {16{history_write_sign}}, term_buffer[0]})
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_capture <= '0;
    end else begin
      history_capture <= history_read_data;
    end
  end

  // MEMORY WINDOW
  // A code access waits for a cycle without a fetch, and a history read waits out the history sequence.
  assign window_start = win_req && !win_ack && !window_issued && !window_accessed
                        && (win_hist ? !(history_active || hist_push) : !code_fetch);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_issued <= 1'b0;
      window_accessed <= 1'b0;
      window_history <= 1'b0;
      win_ack <= 1'b0;
    end else begin
      window_issued <= window_start;
      window_accessed <= window_issued;
      win_ack <= window_accessed;
      if (window_start) begin
        window_history <= win_hist;
      end
    end
  end

  assign win_rdata = window_history ? history_capture : code_capture;

endmodule
