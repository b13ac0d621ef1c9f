// Code phase accumulator with the code word registers and the early, prompt and late chips.
module qtr_code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        step,
  input  logic [31:0] rate,
  input  logic [12:0] code_length,    // chips per period minus 1
  input  logic [31:0] code_word,      // code RAM capture register
  output logic        fetch,          // the code RAM port loads a fetch at this edge
  output logic [7:0]  fetch_address,
  output logic        ready,
  output logic        busy,
  output logic        prompt_chip,
  output logic        early_chip,
  output logic        late_chip,
  output logic        period_end
);

  logic [31:0] phase;
  logic [31:0] current_word;
  logic [31:0] next_word;
  logic        previous_chip;       // chip ahead of the current word's first chip
  logic        first_chip;          // chip 0 of the code
  logic [7:0]  fetch_index;
  logic        start_active;
  logic [2:0]  start_step;
  logic [2:0]  fetch_pending;
  logic [7:0]  last_index;
  logic [32:0] phase_sum;
  logic [13:0] chip_sum;
  logic [12:0] wrapped_chip;
  logic        wrap;
  logic [31:0] next_phase;
  logic        word_change;
  logic        swap;
  logic [12:0] chip_index;
  logic [4:0]  bit_index;
  logic [31:0] following_window;
  logic [31:0] preceding_window;
  logic        following_chip;
  logic        preceding_chip;

  assign last_index = code_length[12:5];

  function automatic logic [7:0] successor(input logic [7:0] index, input logic [7:0] last);
    if (index == last) begin
      return 8'd0;
    end
    return index + 8'd1;
  endfunction

  // PHASE STEP
  assign phase_sum = {1'b0, phase} + {1'b0, rate};
  assign chip_sum = phase_sum[32:19];
  assign wrap = chip_sum > {1'b0, code_length};
  assign wrapped_chip = chip_sum[12:0] - code_length - 13'd1;
  assign next_phase = wrap ? {wrapped_chip, phase_sum[18:0]} : phase_sum[31:0];
  assign word_change = wrap || (phase_sum[31:24] != phase[31:24]);
  assign swap = step && word_change;
  assign period_end = wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (start) begin
      phase <= '0;
    end else if (step) begin
      phase <= next_phase;
    end
  end

  // START SEQUENCE
  // Word 0, the last word and word 1 are read in turn. The last word gives the late chip of chip 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_active <= 1'b0;
      start_step <= '0;
      ready <= 1'b0;
    end else if (start) begin
      start_active <= 1'b1;
      start_step <= '0;
      ready <= 1'b0;
    end else if (start_active) begin
      start_step <= start_step + 3'd1;
      if (start_step == 3'd4) begin
        start_active <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // FETCH REQUESTS
  assign fetch = start || (start_active && start_step <= 3'd1) || swap;

  always_comb begin
    if (start) begin
      fetch_address = 8'd0;
    end else if (start_active && start_step == 3'd0) begin
      fetch_address = last_index;
    end else begin
      fetch_address = fetch_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
    end else if (start) begin
      fetch_index <= successor(8'd0, last_index);
    end else if ((start_active && start_step == 3'd1) || swap) begin
      fetch_index <= successor(fetch_index, last_index);
    end
  end

  // A fetch made while sampling lands in the next-word register three edges later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= '0;
    end else begin
      fetch_pending <= {fetch_pending[1:0], swap};
    end
  end

  assign busy = start_active || (fetch_pending != 3'd0);

  // CODE WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word <= '0;
      first_chip <= 1'b0;
    end else if (start_active && start_step == 3'd2) begin
      current_word <= code_word;
      first_chip <= code_word[0];
    end else if (swap) begin
      current_word <= next_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_chip <= 1'b0;
    end else if (start_active && start_step == 3'd3) begin
      previous_chip <= code_word[code_length[4:0]];
    end else if (swap) begin
      previous_chip <= current_word[phase[23:19]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else if ((start_active && start_step == 3'd4) || fetch_pending[2]) begin
      next_word <= code_word;
    end
  end

  // CHIPS
  // The chip after the last one is chip 0, held apart because the next-word fetch may still be in flight.
  assign chip_index = phase[31:19];
  assign bit_index = phase[23:19];
  assign following_window = {next_word[0], current_word[31:1]};
  assign preceding_window = {current_word[30:0], previous_chip};
  assign following_chip = (chip_index == code_length) ? first_chip : following_window[bit_index];
  assign preceding_chip = preceding_window[bit_index];

  assign prompt_chip = current_word[bit_index];
  assign early_chip = phase[18] ? following_chip : prompt_chip;
  assign late_chip = phase[18] ? prompt_chip : preceding_chip;

endmodule
