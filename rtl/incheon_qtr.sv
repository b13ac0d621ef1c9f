// Four-beacon quadrant tracking correlator with its APB register interface.

// The lane count is three unless the design description defines QTR_NUM_LANES (four for the four-lane derivative).
`ifndef QTR_NUM_LANES
`define QTR_NUM_LANES 3
`endif

module incheon_qtr #(
  parameter int NUM_LANES = `QTR_NUM_LANES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        smp_valid,
  input  logic [47:0] smp_data,
  output logic        ang_valid,
  output logic [63:0] ang_data,
  input  logic        ang_ready,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement, and their outputs stay low until then.
  assign scan_out = '0;

  // RESETS

  logic core_rst_sync_n;
  logic ram_block_n;
  logic apb_rst_sync_n;
  logic apb_block_unused;

  qtr_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (core_rst_sync_n),
    .block_n_out (ram_block_n)
  );

  qtr_reset_sync #(.SYNC_ASSERT(1'b0)) u_apb_reset (
    .clk         (apb_pclk),
    .rst_n_in    (apb_presetn),
    .scan_mode   (scan_mode),
    .rst_n_out   (apb_rst_sync_n),
    .block_n_out (apb_block_unused)
  );

  // REGISTER ACCESS

  logic        core_req;
  logic        core_write;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_err;

  qtr_apb_bridge u_apb_bridge (
    .apb_pclk   (apb_pclk),
    .apb_rst_n  (apb_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata),
    .core_err   (core_err)
  );

  logic [NUM_LANES-1:0]    lane_enable;
  logic                    carrier_closed;
  logic                    code_closed;
  logic [3:0]              dump_shift;
  logic [19:0]             gains;
  logic [47:0]             offsets;
  logic [NUM_LANES*13-1:0] code_length;
  logic [NUM_LANES*32-1:0] carrier_base;
  logic [NUM_LANES*32-1:0] code_base;
  logic [NUM_LANES-1:0]    win_req;
  logic                    win_write;
  logic                    win_hist;
  logic [8:0]              win_addr;
  logic [31:0]             win_wdata;
  logic [NUM_LANES-1:0]    win_ack;
  logic [NUM_LANES*32-1:0] win_rdata;
  logic [NUM_LANES-1:0]    lane_running;
  logic [NUM_LANES-1:0]    lane_busy;
  logic [NUM_LANES*32-1:0] carrier_rate_now;
  logic [NUM_LANES*32-1:0] code_rate_now;
  logic [3:0]              queue_words;
  logic                    drop_pulse;
  logic                    latency_valid;
  logic [7:0]              latency;

  qtr_regfile #(.NUM_LANES(NUM_LANES)) u_regfile (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .core_req         (core_req),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_rdata       (core_rdata),
    .core_err         (core_err),
    .lane_enable      (lane_enable),
    .carrier_closed   (carrier_closed),
    .code_closed      (code_closed),
    .dump_shift       (dump_shift),
    .gains            (gains),
    .offsets          (offsets),
    .code_length      (code_length),
    .carrier_base     (carrier_base),
    .code_base        (code_base),
    .win_req          (win_req),
    .win_write        (win_write),
    .win_hist         (win_hist),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_ack          (win_ack),
    .win_rdata        (win_rdata),
    .running          (lane_running),
    .busy             (lane_busy),
    .queue_words      (queue_words),
    .drop_pulse       (drop_pulse),
    .latency_valid    (latency_valid),
    .latency          (latency),
    .carrier_rate_now (carrier_rate_now),
    .code_rate_now    (code_rate_now)
  );

  // CLOCK GATES

  logic [NUM_LANES-1:0] dump_req;
  logic                 loop_busy;
  logic                 normalizer_busy;
  logic                 queue_gate_enable;
  logic                 shared_enable;
  logic                 shared_clk;
  logic                 queue_clk;

  // Every gate stays open while the core is in reset, so each gated register is clocked while its clear is held and
  // leaves reset in its reset state even where the clear had no edge, as at power-on with the reset already low.
  assign shared_enable = (|lane_enable) | (|dump_req) | loop_busy | normalizer_busy | !core_rst_sync_n;

  qtr_clock_gate u_shared_gate (
    .clk     (core_clk),
    .enable  (shared_enable),
    .scan_en (scan_en),
    .gclk    (shared_clk)
  );

  qtr_clock_gate u_queue_gate (
    .clk     (core_clk),
    .enable  (queue_gate_enable | !core_rst_sync_n),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  // FRONT END

  logic        bus_valid;
  logic [47:0] bus_quad;
  logic [13:0] bus_sum;

  qtr_frontend u_frontend (
    .clk       (shared_clk),
    .rst_n     (core_rst_sync_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .offsets   (offsets),
    .bus_valid (bus_valid),
    .bus_quad  (bus_quad),
    .bus_sum   (bus_sum)
  );

  // LANES

  logic [NUM_LANES*384-1:0] dump_words;
  logic [NUM_LANES-1:0]     dump_first;
  logic [NUM_LANES-1:0]     dump_full;
  logic [NUM_LANES*144-1:0] old_terms;
  logic [NUM_LANES-1:0]     dump_grant;
  logic [NUM_LANES-1:0]     hist_push;
  logic [143:0]             hist_terms;
  logic [NUM_LANES-1:0]     rate_push;
  logic [31:0]              rate_carrier;
  logic [31:0]              rate_code;

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
    qtr_lane #(.LANE_INDEX(n)) u_lane (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .ram_block_n      (ram_block_n),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .lane_enable      (lane_enable[n]),
      .code_length      (code_length[n*13 +: 13]),
      .carrier_base     (carrier_base[n*32 +: 32]),
      .code_base        (code_base[n*32 +: 32]),
      .bus_valid        (bus_valid),
      .bus_quad         (bus_quad),
      .bus_sum          (bus_sum),
      .dump_req         (dump_req[n]),
      .dump_words       (dump_words[n*384 +: 384]),
      .dump_first       (dump_first[n]),
      .dump_full        (dump_full[n]),
      .old_terms        (old_terms[n*144 +: 144]),
      .dump_grant       (dump_grant[n]),
      .hist_push        (hist_push[n]),
      .hist_terms       (hist_terms),
      .rate_push        (rate_push[n]),
      .rate_carrier     (rate_carrier),
      .rate_code        (rate_code),
      .win_req          (win_req[n]),
      .win_write        (win_write),
      .win_hist         (win_hist),
      .win_addr         (win_addr),
      .win_wdata        (win_wdata),
      .win_ack          (win_ack[n]),
      .win_rdata        (win_rdata[n*32 +: 32]),
      .running          (lane_running[n]),
      .busy             (lane_busy[n]),
      .carrier_rate_now (carrier_rate_now[n*32 +: 32]),
      .code_rate_now    (code_rate_now[n*32 +: 32])
    );
  end

  // LOOP UNIT

  logic         sums_valid;
  logic [2:0]   sums_lane;
  logic [215:0] sums;
  logic         sums_full;

  qtr_loop #(.NUM_LANES(NUM_LANES)) u_loop (
    .clk            (shared_clk),
    .rst_n          (core_rst_sync_n),
    .dump_req       (dump_req),
    .dump_words     (dump_words),
    .dump_first     (dump_first),
    .dump_full      (dump_full),
    .old_terms      (old_terms),
    .dump_grant     (dump_grant),
    .hist_push      (hist_push),
    .hist_terms     (hist_terms),
    .rate_push      (rate_push),
    .rate_carrier   (rate_carrier),
    .rate_code      (rate_code),
    .carrier_closed (carrier_closed),
    .code_closed    (code_closed),
    .dump_shift     (dump_shift),
    .gains          (gains),
    .carrier_base   (carrier_base),
    .code_base      (code_base),
    .code_length    (code_length),
    .sums_valid     (sums_valid),
    .sums_lane      (sums_lane),
    .sums           (sums),
    .sums_full      (sums_full),
    .latency_valid  (latency_valid),
    .latency        (latency),
    .busy           (loop_busy)
  );

  // NORMALIZER

  qtr_normalizer #(.NUM_LANES(NUM_LANES)) u_normalizer (
    .clk               (shared_clk),
    .queue_clk         (queue_clk),
    .rst_n             (core_rst_sync_n),
    .sums_valid        (sums_valid),
    .sums_lane         (sums_lane),
    .sums              (sums),
    .sums_full         (sums_full),
    .ang_valid         (ang_valid),
    .ang_data          (ang_data),
    .ang_ready         (ang_ready),
    .drop_pulse        (drop_pulse),
    .queue_words       (queue_words),
    .busy              (normalizer_busy),
    .queue_gate_enable (queue_gate_enable)
  );

endmodule
