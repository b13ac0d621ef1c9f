`timescale 1ns/1ps

module reset_valid_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real APB_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CLEAR_EDGE = 3;           // core edges from the fall of core_rst_n to the clear
  localparam int LANE_DEPTH = 3;          // arrival registers, three edges behind the input register

  logic        core_clk = 0;
  logic        apb_pclk = 0;
  logic        core_rst_n = 0;
  logic        apb_presetn = 0;
  logic        smp_valid = 1;
  logic [47:0] smp_data = 48'h5A3_7C1_2E9_814;
  logic        ang_ready = 1;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = '0;

  wire         ang_valid;
  wire  [63:0] ang_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  incheon_qtr dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .ang_valid   (ang_valid),
    .ang_data    (ang_data),
    .ang_ready   (ang_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // VALID STAGES
  // The taps come from the RTL's names, or from the netlist's flops where synthesis kept their names.
  `include "valid_taps.svh"

  // EDGE COUNT
  int core_edges = 0;
  int apb_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge apb_pclk) apb_edges++;

  always @(posedge core_clk) smp_data <= {smp_data[46:0], smp_data[47] ^ smp_data[41]};

  // CHECKS
  // Stages are sampled mid-cycle, so a value seen after edge n was loaded or cleared at edge n. The core reset
  // closes the front end's clock gate until a lane is enabled, so the first sample after a reset is the one taken
  // once LANE_EN is written. From the clearing edge every stage must be low until that sample reaches it, and it
  // must reach the stages in pipeline order, one edge apart.
  int clear_edge = -1;
  int enable_edge = -1;
  int first_high [STAGES];
  int stage_errors [STAGES];
  int errors = 0;
  int checked = 0;

  task automatic fault(input string text);
    errors++;
    if (errors <= 20) $display("FAIL at %0.1f ns: %s", $realtime, text);
  endtask

  always @(negedge core_clk) if (clear_edge >= 0 && core_edges >= clear_edge) begin
    for (int s = 0; s < STAGES; s++) begin
      if (!stage_tapped[s] || first_high[s] >= 0) continue;
      checked++;
      if (stage_valid[s] === 1'b1 && enable_edge >= 0) first_high[s] = core_edges;
      else if (stage_valid[s] !== 1'b0) begin
        stage_errors[s]++;
        fault($sformatf("%s is %b after core edge %0d, cleared at edge %0d, %s", stage_name[s], stage_valid[s],
                        core_edges, clear_edge, enable_edge < 0 ? "no lane enabled since" : "no sample yet"));
      end
    end
  end

  task automatic first_sample_order();
    int lowest = -1;
    int sample_edge;
    for (int s = 0; s < STAGES; s++) begin
      if (stage_tapped[s] && first_high[s] >= 0 && (lowest < 0 || stage_depth[s] < stage_depth[lowest])) lowest = s;
    end
    if (lowest < 0) begin
      fault("no stage took a sample after the lanes were enabled");
    end else begin
      sample_edge = first_high[lowest] - stage_depth[lowest];
      $display("first sample after the reset at core edge %0d, LANE_EN written from edge %0d", sample_edge,
               enable_edge);
      if (sample_edge < enable_edge) fault($sformatf("a sample was taken at core edge %0d, before LANE_EN", sample_edge));
      for (int s = 0; s < STAGES; s++) begin
        if (stage_tapped[s] && first_high[s] != sample_edge + stage_depth[s]) begin
          stage_errors[s]++;
          fault($sformatf("%s rose after core edge %0d, the first sample should reach it at edge %0d", stage_name[s],
                          first_high[s], sample_edge + stage_depth[s]));
        end
      end
    end
    clear_edge = -1;
    enable_edge = -1;
  endtask

  // RESET STEPS
  // core_rst_n moves at a falling edge, so the synchronizer's edges are counted from the next rising one.
  task automatic core_reset_falls();
    @(negedge core_clk);
    core_rst_n = 0;
    clear_edge = core_edges + CLEAR_EDGE;
    for (int s = 0; s < STAGES; s++) first_high[s] = -1;
  endtask

  task automatic core_reset_rises();
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  // Every lane runs on a zero code word, and the reset's zero code length and rates give no period end, so no dump
  // starts and no unknown memory word reaches the loop unit.
  task automatic enable_lanes(input int lanes);
    for (int n = 0; n < lanes; n++) access(1, 16'h1000 + 16'(n * 'h400), 0);
    enable_edge = core_edges;
    access(1, 16'h0004, (1 << lanes) - 1);
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    first_sample_order();
  endtask

  // APB ACCESS
  logic [31:0] read_data;

  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data);
    int waited = 0;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1;
    do begin
      @(negedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) fault($sformatf("access to %h did not complete", address));
    read_data = apb_prdata;
    @(posedge apb_pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // SEQUENCE
  initial begin
    int lanes;
    int skipped;
    lanes = 0;
    skipped = 0;
    for (int s = 0; s < STAGES; s++) begin
      if (stage_tapped[s]) begin
        $display("stage %s, sample edge +%0d", stage_name[s], stage_depth[s]);
      end else begin
        $display("stage %s skipped: %s", stage_name[s], stage_note[s]);
        skipped++;
      end
      if (stage_depth[s] == LANE_DEPTH) lanes++;
      first_high[s] = -1;
      stage_errors[s] = 0;
    end

    // Power-on with both resets low from time zero and smp_valid already high
    clear_edge = CLEAR_EDGE;
    wait (core_edges >= CORE_RESET_CYCLES && apb_edges >= APB_RESET_CYCLES);
    @(negedge apb_pclk);
    apb_presetn = 1;
    core_reset_rises();
    repeat (20) @(posedge core_clk);

    // The taps must name every lane that the ID register reports
    access(0, 16'h0000, 0);
    if (read_data[7:0] !== 8'(lanes))
      fault($sformatf("ID reports %0d lanes, the taps name %0d", read_data[7:0], lanes));
    enable_lanes(lanes);

    // Core reset alone, mid-traffic with every lane running, at its minimum length
    core_reset_falls();
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_reset_rises();
    repeat (20) @(posedge core_clk);
    enable_lanes(lanes);

    if (checked == 0) fault("no stage was checked");
    for (int s = 0; s < STAGES; s++) begin
      if (stage_errors[s]) $display("%s: %0d failed samples", stage_name[s], stage_errors[s]);
    end
    if (errors) $error("%0d valid stage checks failed", errors);
    else $display("reset valid check passed: %0d stage samples, %0d of %0d stages skipped", checked, skipped, STAGES);
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog");
    $finish;
  end

endmodule
