`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real APB_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;

  logic        core_clk = 0;
  logic        apb_pclk = 0;
  logic        core_rst_n = 0;
  logic        apb_presetn = 0;
  logic        smp_valid = 0;
  logic [47:0] smp_data = '0;
  logic        ang_ready = 0;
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

  // CHECKS
  // Outputs are sampled mid-cycle, from the third core edge in reset on, when every core register has cleared.
  int core_edges = 0;
  int apb_edges = 0;
  int errors = 0;
  bit checking = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge apb_pclk) apb_edges++;

  task automatic unknown(input string name, input string value);
    errors++;
    if (errors <= 20) $display("X at %0.1f ns: %s = %s", $realtime, name, value);
  endtask

  always @(negedge core_clk) if (checking) begin
    if ($isunknown(ang_valid)) unknown("ang_valid", $sformatf("%b", ang_valid));
    else if (ang_valid && $isunknown(ang_data)) unknown("ang_data", $sformatf("%h", ang_data));
  end

  always @(negedge apb_pclk) if (checking) begin
    if ($isunknown(apb_pready)) unknown("apb_pready", $sformatf("%b", apb_pready));
    if ($isunknown(apb_pslverr)) unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    if (apb_pready === 1'b1 && apb_psel && apb_penable && !apb_pwrite && $isunknown(apb_prdata)) unknown("apb_prdata", $sformatf("%h", apb_prdata));
  end

  // APB ACCESS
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
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("no apb_pready at %h", address);
    end
    @(posedge apb_pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // SEQUENCE
  initial begin
    // Both resets from time zero, each until both clocks have given their minimum count of edges
    wait (core_edges >= 3);
    checking = 1;
    wait (core_edges >= CORE_RESET_CYCLES && apb_edges >= APB_RESET_CYCLES);
    @(negedge apb_pclk);
    apb_presetn = 1;
    @(negedge core_clk);
    core_rst_n = 1;

    repeat (40) @(posedge core_clk);
    access(0, 16'h0000, 0);
    access(1, 16'h000C, 32'h1F1F_1F1F);
    access(0, 16'h000C, 0);
    access(0, 16'h0018, 0);
    access(0, 16'hF000, 0);
    repeat (20) @(posedge core_clk);

    if (errors) $error("%0d unknown control outputs after reset", errors);
    else $display("reset X check passed");
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog");
    $finish;
  end

endmodule
