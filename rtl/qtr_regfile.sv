// Control and status registers, and the windows onto each lane's code and history memories.

module qtr_regfile #(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    core_req,
  input  logic                    core_write,
  input  logic [15:0]             core_addr,
  input  logic [31:0]             core_wdata,
  output logic                    core_done,
  output logic [31:0]             core_rdata,
  output logic                    core_err,

  output logic [NUM_LANES-1:0]    lane_enable,
  output logic                    carrier_closed,
  output logic                    code_closed,
  output logic [3:0]              dump_shift,
  output logic [19:0]             gains,
  output logic [47:0]             offsets,
  output logic [NUM_LANES*13-1:0] code_length,
  output logic [NUM_LANES*32-1:0] carrier_base,
  output logic [NUM_LANES*32-1:0] code_base,

  output logic [NUM_LANES-1:0]    win_req,
  output logic                    win_write,
  output logic                    win_hist,
  output logic [8:0]              win_addr,
  output logic [31:0]             win_wdata,
  input  logic [NUM_LANES-1:0]    win_ack,
  input  logic [NUM_LANES*32-1:0] win_rdata,

  input  logic [NUM_LANES-1:0]    running,
  input  logic [NUM_LANES-1:0]    busy,
  input  logic [3:0]              queue_words,
  input  logic                    drop_pulse,
  input  logic                    latency_valid,
  input  logic [7:0]              latency,
  input  logic [NUM_LANES*32-1:0] carrier_rate_now,
  input  logic [NUM_LANES*32-1:0] code_rate_now
);

  localparam logic [7:0] LANE_COUNT = 8'(NUM_LANES);

  // ADDRESS DECODE

  logic       in_control;
  logic       in_lane_block;
  logic       in_code;
  logic       in_history;
  logic [5:0] control_index;
  logic [2:0] lane_index;
  logic [2:0] lane_offset;
  logic [3:0] code_lane;
  logic [4:0] history_lane;

  assign in_control = core_addr[15:8] == 8'h00;
  assign in_lane_block = core_addr[15:8] == 8'h01;
  assign in_code = (core_addr[15:14] == 2'b00) && (core_addr[13:12] != 2'b00);
  assign in_history = core_addr[15:14] != 2'b00;
  assign control_index = core_addr[7:2];
  assign lane_index = core_addr[7:5];
  assign lane_offset = core_addr[4:2];
  assign code_lane = core_addr[13:10] - 4'd4;
  assign history_lane = core_addr[15:11] - 5'd8;

  logic lane_exists;
  logic code_lane_exists;
  logic history_lane_exists;

  assign lane_exists = 32'(lane_index) < NUM_LANES;
  assign code_lane_exists = 32'(code_lane) < NUM_LANES;
  assign history_lane_exists = 32'(history_lane) < NUM_LANES;

  // REGISTERS

  logic [15:0] drop_count;
  logic [7:0]  latency_largest;
  logic [7:0]  latency_last;
  logic [31:0] status;

  assign status = 32'(running) | (32'(busy) << 8) | (32'(queue_words) << 16);

  // Register read and write decode
  localparam int CONTROL_COUNT = 9;
  localparam int SELECT_COUNT = CONTROL_COUNT + 5 * NUM_LANES;

  logic                    register_hit;
  logic                    register_read_only;
  logic [SELECT_COUNT-1:0] read_select;
  logic [31:0]             read_source [SELECT_COUNT];
  logic                    write_lane_enable;
  logic                    write_loop_ctrl;
  logic                    write_loop_gain;
  logic                    write_offset_ab;
  logic                    write_offset_cd;
  logic                    clear_drop_count;
  logic                    clear_latency;
  logic [NUM_LANES-1:0]    write_code_length;
  logic [NUM_LANES-1:0]    write_carrier_rate;
  logic [NUM_LANES-1:0]    write_code_rate;

  always_comb begin
    register_hit = 1'b0;
    register_read_only = 1'b0;
    read_select = '0;
    if (in_control) begin
      if (control_index < 6'(CONTROL_COUNT)) begin
        register_hit = 1'b1;
        read_select[32'(control_index)] = 1'b1;
      end
      register_read_only = control_index == 6'h00 || control_index == 6'h06;
    end else if (in_lane_block && lane_exists) begin
      for (int n = 0; n < NUM_LANES; n++) begin
        if (32'(lane_index) == n && lane_offset < 3'd5) begin
          register_hit = 1'b1;
          read_select[CONTROL_COUNT + 5 * n + 32'(lane_offset)] = 1'b1;
        end
      end
      register_read_only = lane_offset == 3'd3 || lane_offset == 3'd4;
    end
  end

  // Read sources
  assign read_source[0] = {8'h51, 8'h54, 8'h01, LANE_COUNT};
  assign read_source[1] = 32'(lane_enable);
  assign read_source[2] = {20'b0, dump_shift, 6'b0, code_closed, carrier_closed};
  assign read_source[3] = {3'b0, gains[19:15], 3'b0, gains[14:10], 3'b0, gains[9:5], 3'b0, gains[4:0]};
  assign read_source[4] = {4'b0, offsets[23:12], 4'b0, offsets[11:0]};
  assign read_source[5] = {4'b0, offsets[47:36], 4'b0, offsets[35:24]};
  assign read_source[6] = status;
  assign read_source[7] = {16'b0, drop_count};
  assign read_source[8] = {16'b0, latency_last, latency_largest};

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane_source
    assign read_source[CONTROL_COUNT + 5 * n] = {19'b0, code_length[n*13 +: 13]};
    assign read_source[CONTROL_COUNT + 5 * n + 1] = carrier_base[n*32 +: 32];
    assign read_source[CONTROL_COUNT + 5 * n + 2] = code_base[n*32 +: 32];
    assign read_source[CONTROL_COUNT + 5 * n + 3] = carrier_rate_now[n*32 +: 32];
    assign read_source[CONTROL_COUNT + 5 * n + 4] = code_rate_now[n*32 +: 32];
  end

  logic register_write;

  assign register_write = core_req & core_write & in_control;
  assign write_lane_enable = register_write && control_index == 6'h01;
  assign write_loop_ctrl = register_write && control_index == 6'h02;
  assign write_loop_gain = register_write && control_index == 6'h03;
  assign write_offset_ab = register_write && control_index == 6'h04;
  assign write_offset_cd = register_write && control_index == 6'h05;
  assign clear_drop_count = register_write && control_index == 6'h07;
  assign clear_latency = register_write && control_index == 6'h08;

  always_comb begin
    for (int n = 0; n < NUM_LANES; n++) begin
      write_code_length[n] = core_req && core_write && in_lane_block && 32'(lane_index) == n && lane_offset == 3'd0;
      write_carrier_rate[n] = core_req && core_write && in_lane_block && 32'(lane_index) == n && lane_offset == 3'd1;
      write_code_rate[n] = core_req && core_write && in_lane_block && 32'(lane_index) == n && lane_offset == 3'd2;
    end
  end

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
      carrier_closed <= 1'b0;
      code_closed <= 1'b0;
      dump_shift <= '0;
      gains <= '0;
      offsets <= '0;
    end else begin
      if (write_lane_enable) begin
        lane_enable <= core_wdata[NUM_LANES-1:0];
      end
      if (write_loop_ctrl) begin
        carrier_closed <= core_wdata[0];
        code_closed <= core_wdata[1];
        dump_shift <= core_wdata[11:8];
      end
      if (write_loop_gain) begin
        gains <= {core_wdata[28:24], core_wdata[20:16], core_wdata[12:8], core_wdata[4:0]};
      end
      if (write_offset_ab) begin
        offsets[23:0] <= {core_wdata[27:16], core_wdata[11:0]};
      end
      if (write_offset_cd) begin
        offsets[47:24] <= {core_wdata[27:16], core_wdata[11:0]};
      end
    end
  end

  // Lane registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_length <= '0;
      carrier_base <= '0;
      code_base <= '0;
    end else begin
      for (int n = 0; n < NUM_LANES; n++) begin
        if (write_code_length[n]) begin
          code_length[n*13 +: 13] <= core_wdata[12:0];
        end
        if (write_carrier_rate[n]) begin
          carrier_base[n*32 +: 32] <= core_wdata;
        end
        if (write_code_rate[n]) begin
          code_base[n*32 +: 32] <= core_wdata;
        end
      end
    end
  end

  // Counters
  // A clearing write goes first and an update in the same cycle is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      latency_largest <= '0;
      latency_last <= '0;
    end else begin
      if (clear_drop_count) begin
        drop_count <= 16'(drop_pulse);
      end else if (drop_pulse && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      if (clear_latency) begin
        latency_largest <= latency_valid ? latency : 8'd0;
        latency_last <= latency_valid ? latency : 8'd0;
      end else if (latency_valid) begin
        latency_last <= latency;
        if (latency > latency_largest) begin
          latency_largest <= latency;
        end
      end
    end
  end

  // MEMORY WINDOWS

  logic                 window_hit;
  logic [NUM_LANES-1:0] window_lane;
  logic                 window_ack;
  logic [31:0]          window_rdata;

  always_comb begin
    window_lane = '0;
    for (int n = 0; n < NUM_LANES; n++) begin
      window_lane[n] = in_code ? 32'(code_lane) == n : 32'(history_lane) == n;
    end
  end

  assign window_hit = (in_code && code_lane_exists) || (in_history && history_lane_exists && !core_write);

  // The bridge holds the transfer words until core_done, so they drive the window bus directly.
  assign win_write = core_write;
  assign win_hist = in_history;
  assign win_addr = {in_history & core_addr[10], core_addr[9:2]};
  assign win_wdata = core_wdata;

  always_comb begin
    window_ack = 1'b0;
    window_rdata = '0;
    for (int n = 0; n < NUM_LANES; n++) begin
      if (win_req[n] && win_ack[n]) begin
        window_ack = 1'b1;
        window_rdata = win_rdata[n*32 +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_req <= '0;
    end else if (core_req && window_hit) begin
      win_req <= window_lane;
    end else if (window_ack) begin
      win_req <= '0;
    end
  end

  // Window read data is registered here before the response, since the lanes sit across the die.
  logic        window_done;
  logic [31:0] window_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= 1'b0;
      window_data <= '0;
    end else begin
      window_done <= window_ack;
      if (window_ack) begin
        window_data <= window_rdata;
      end
    end
  end

  // RESPONSE

  logic request_error;

  assign request_error = !window_hit && (!register_hit || (core_write && register_read_only));

  // A register read takes two cycles: the decode is registered first, since the read multiplexer gathers
  // registers from across the die.
  logic                    read_valid;
  logic                    read_error;
  logic [SELECT_COUNT-1:0] read_chosen;
  logic [31:0]             read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_error <= 1'b0;
      read_chosen <= '0;
    end else begin
      read_valid <= core_req && !window_hit;
      if (core_req && !window_hit) begin
        read_error <= request_error;
        read_chosen <= request_error ? '0 : read_select;
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < SELECT_COUNT; i++) begin
      if (read_chosen[i]) begin
        read_data = read_data | read_source[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_done <= 1'b0;
      core_rdata <= '0;
      core_err <= 1'b0;
    end else begin
      core_done <= read_valid || window_done;
      if (read_valid) begin
        core_rdata <= read_data;
        core_err <= read_error;
      end else if (window_done) begin
        core_rdata <= window_data;
        core_err <= 1'b0;
      end
    end
  end

endmodule
