module loop_latency_probe #(
  parameter int NUM_LANES = 3
) (
  input logic                    core_clk,
  input logic                    core_rst_n,
  input logic [NUM_LANES-1:0]    dump_req,
  input logic [NUM_LANES-1:0]    lane_running,
  input logic [NUM_LANES*32-1:0] carrier_rate_now,
  input logic [NUM_LANES*32-1:0] code_rate_now,
  input logic                    apb_pclk,
  input logic                    apb_psel,
  input logic                    apb_penable,
  input logic                    apb_pwrite,
  input logic [15:0]             apb_paddr,
  input logic [31:0]             apb_prdata,
  input logic                    apb_pready
);

  localparam int PLAN_LATENCY = 23;        // edges from the dump to the rate load, without contention
  localparam int DIVIDE_SPACING = 11;      // edges between entries taken by the back stage
  localparam int WORST_LATENCY = PLAN_LATENCY + DIVIDE_SPACING * (NUM_LANES - 1);
  localparam bit [15:0] LOOP_LATENCY = 16'h0020;

  // EDGE RECORD
  // Signals are sampled mid-cycle, so a change between two samples happened at the rising edge between them.
  int edge_count = 0;
  always @(posedge core_clk) edge_count++;

  logic [NUM_LANES-1:0]    previous_request = '0;
  logic [NUM_LANES-1:0]    previous_running = '0;
  logic [NUM_LANES*32-1:0] previous_carrier = '0;
  logic [NUM_LANES*32-1:0] previous_code = '0;

  typedef enum {ALONE, COINCIDENT, QUEUED} dump_kind_t;

  int         pending_edge [NUM_LANES];    // dump waiting for its rates, -1 for none
  dump_kind_t pending_kind [NUM_LANES];
  int         coincident_edge = -1;
  int         coincident_served = 0;       // rate loads so far of the dumps that rose at coincident_edge
  int         largest_group = 0;           // most rate loads of one coincident group
  int         dumps [NUM_LANES];
  int         loads [NUM_LANES];
  int         discarded [NUM_LANES];
  int         lowest [NUM_LANES];
  int         highest [NUM_LANES];
  int         window_largest = 0;          // LOOP_LATENCY fields as the lanes give them
  int         window_last = 0;
  int         reads_compared = 0;
  int         errors = 0;
  real        last_load_time = -1.0;

  initial begin
    for (int n = 0; n < NUM_LANES; n++) begin
      pending_edge[n] = -1;
      pending_kind[n] = ALONE;
      dumps[n] = 0;
      loads[n] = 0;
      discarded[n] = 0;
      lowest[n] = 0;
      highest[n] = 0;
    end
  end

  function automatic void fault(string text);
    errors++;
    $display("loop latency probe: FAIL %s", text);
  endfunction

  // PLAN
  // A dump alone in the loop unit has its rates after PLAN_LATENCY edges. Dumps that rise at one edge with none
  // in flight are taken by the back stage DIVIDE_SPACING edges apart, in the order of their rate loads. A dump that
  // rises while another is in flight, or that such a dump may overtake in the arbiter, is held to the bound alone.
  function automatic void classify(int lane);
    bit earlier;
    bit together;
    earlier = 0;
    together = 0;
    for (int m = 0; m < NUM_LANES; m++) begin
      if (m != lane && pending_edge[m] >= 0) begin
        if (pending_edge[m] == edge_count) together = 1;
        else earlier = 1;
      end
    end
    if (earlier) begin
      pending_kind[lane] = QUEUED;
      for (int m = 0; m < NUM_LANES; m++) begin
        if (pending_edge[m] >= 0 && pending_kind[m] == COINCIDENT) pending_kind[m] = QUEUED;
      end
    end else if (together) begin
      if (coincident_edge != edge_count) begin
        coincident_edge = edge_count;
        coincident_served = 0;
      end
      for (int m = 0; m < NUM_LANES; m++) begin
        if (pending_edge[m] == edge_count) pending_kind[m] = COINCIDENT;
      end
    end else begin
      pending_kind[lane] = ALONE;
    end
  endfunction

  function automatic void rate_load(int lane);
    int latency;
    int expected;
    string note;
    latency = edge_count - pending_edge[lane];
    if (loads[lane] == 0 || latency < lowest[lane]) lowest[lane] = latency;
    if (loads[lane] == 0 || latency > highest[lane]) highest[lane] = latency;
    loads[lane]++;
    window_last = latency;
    if (latency > window_largest) window_largest = latency;
    last_load_time = $realtime;
    case (pending_kind[lane])
      ALONE: begin
        expected = PLAN_LATENCY;
        note = "alone";
      end
      COINCIDENT: begin
        expected = PLAN_LATENCY + DIVIDE_SPACING * coincident_served;
        coincident_served++;
        if (coincident_served > largest_group) largest_group = coincident_served;
        note = $sformatf("coincident, load %0d of the group", coincident_served);
      end
      default: begin
        expected = -1;
        note = "behind other dumps";
      end
    endcase
    $display("loop latency probe: lane %0d dump at edge %0d, rates at edge %0d, latency %0d (%s)", lane,
             pending_edge[lane], edge_count, latency, note);
    if (expected >= 0 && latency != expected)
      fault($sformatf("lane %0d latency %0d, plan %0d (%s)", lane, latency, expected, note));
    if (latency > WORST_LATENCY)
      fault($sformatf("lane %0d latency %0d, above %0d for %0d coincident dumps", lane, latency, WORST_LATENCY,
                      NUM_LANES));
    pending_edge[lane] = -1;
  endfunction

  // LANE EVENTS
  // The rate change at the edge that starts a lane is its base rate, not a write-back. A lane that stops with a
  // dump in flight discards that dump's rates.
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      for (int n = 0; n < NUM_LANES; n++) pending_edge[n] = -1;
      window_largest = 0;
      window_last = 0;
    end else begin
      for (int n = 0; n < NUM_LANES; n++) begin
        logic [63:0] rates;
        logic [63:0] earlier_rates;
        rates = {code_rate_now[n*32 +: 32], carrier_rate_now[n*32 +: 32]};
        earlier_rates = {previous_code[n*32 +: 32], previous_carrier[n*32 +: 32]};
        if (!$isunknown({rates, earlier_rates}) && rates != earlier_rates && !(lane_running[n] && !previous_running[n]))
        begin
          if (pending_edge[n] >= 0) rate_load(n);
          else fault($sformatf("lane %0d rates changed at edge %0d with no dump in flight", n, edge_count));
        end
        if (previous_running[n] && !lane_running[n] && pending_edge[n] >= 0) begin
          $display("loop latency probe: lane %0d dump at edge %0d discarded, the lane stopped at edge %0d", n,
                   pending_edge[n], edge_count);
          discarded[n]++;
          pending_edge[n] = -1;
        end
        if (dump_req[n] && !previous_request[n]) begin
          if (pending_edge[n] >= 0)
            fault($sformatf("lane %0d dump at edge %0d, the one at edge %0d had no rate change", n, edge_count,
                            pending_edge[n]));
          dumps[n]++;
          pending_edge[n] = edge_count;
          classify(n);
        end
      end
    end
    previous_request = dump_req;
    previous_running = lane_running;
    previous_carrier = carrier_rate_now;
    previous_code = code_rate_now;
  end

  // REGISTER READS
  // A write to LOOP_LATENCY clears it. A transfer during which a rate load happened is not compared, because the
  // core half may have sampled the register on either side of that load.
  real transfer_start = 0.0;

  always @(posedge apb_pclk) begin
    if (apb_psel && !apb_penable) transfer_start = $realtime;
    if (apb_psel && apb_penable && apb_pready && apb_paddr == LOOP_LATENCY) begin
      if (last_load_time >= transfer_start) begin
        $display("loop latency probe: LOOP_LATENCY %s at %0.1f ns not compared, a rate load fell inside it",
                 apb_pwrite ? "write" : "read", $realtime);
      end else if (apb_pwrite) begin
        window_largest = 0;
        window_last = 0;
      end else begin
        reads_compared++;
        $display("loop latency probe: LOOP_LATENCY reads largest %0d, last %0d; probe largest %0d, last %0d",
                 apb_prdata[7:0], apb_prdata[15:8], window_largest, window_last);
        if (apb_prdata[7:0] != 8'(window_largest) || apb_prdata[15:8] != 8'(window_last))
          fault($sformatf("LOOP_LATENCY reads largest %0d, last %0d; the lanes gave %0d and %0d", apb_prdata[7:0],
                          apb_prdata[15:8], window_largest, window_last));
      end
    end
  end

  // SUMMARY
  final begin
    int total;
    total = 0;
    for (int n = 0; n < NUM_LANES; n++) begin
      total += loads[n];
      if (loads[n]) begin
        $display("loop latency probe: lane %0d, %0d dumps, %0d rate loads, latency %0d to %0d, %0d discarded", n,
                 dumps[n], loads[n], lowest[n], highest[n], discarded[n]);
      end else begin
        $display("loop latency probe: lane %0d, %0d dumps, no rate load, %0d discarded", n, dumps[n], discarded[n]);
      end
    end
    $display("loop latency probe: largest coincident group %0d dumps, %0d lanes", largest_group, NUM_LANES);
    if (total == 0) fault("no dump reached its rate load");
    if (largest_group < NUM_LANES)
      fault($sformatf("no coincident group of all %0d lanes reached its rate loads", NUM_LANES));
    if (reads_compared == 0) fault("no LOOP_LATENCY read to compare");
    if (errors) $error("loop latency probe: %0d failures", errors);
    else $display("loop latency probe: passed, %0d rate loads, %0d LOOP_LATENCY reads agree", total, reads_compared);
  end

endmodule

bind incheon_qtr loop_latency_probe #(.NUM_LANES(NUM_LANES)) u_loop_latency_probe (
  .core_clk         (core_clk),
  .core_rst_n       (core_rst_n),
  .dump_req         (dump_req),
  .lane_running     (lane_running),
  .carrier_rate_now (carrier_rate_now),
  .code_rate_now    (code_rate_now),
  .apb_pclk         (apb_pclk),
  .apb_psel         (apb_psel),
  .apb_penable      (apb_penable),
  .apb_pwrite       (apb_pwrite),
  .apb_paddr        (apb_paddr),
  .apb_prdata       (apb_prdata),
  .apb_pready       (apb_pready)
);
