`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int APB_CHAIN = 7;
  localparam real HALF = 20.0;

  logic        core_clk = 0;
  logic        apb_pclk = 0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         ang_valid;
  wire  [63:0] ang_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // Scan mode bypasses the reset synchronizers, so both resets are held inactive at the ports
  incheon_qtr dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .smp_valid   (1'b0),
    .smp_data    (48'd0),
    .ang_valid   (ang_valid),
    .ang_data    (ang_data),
    .ang_ready   (1'b0),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  // A different pseudorandom bit stream for each chain
  function automatic bit pattern(int chain, int cycle);
    bit [31:0] mixed;
    mixed = 32'(cycle) * 32'h9E37_79B9 ^ 32'(chain + 1) * 32'h85EB_CA6B;
    mixed ^= mixed >> 15;
    mixed *= 32'h2C1B_3C6D;
    mixed ^= mixed >> 12;
    return mixed[7];
  endfunction

  // SHIFT
  // Only the given clock toggles, so a flop on the other clock breaks its chain. After edge t, the last flop of a
  // chain of length L holds the bit shifted in at edge t - L + 1.
  task automatic shift(input bit apb, input int first, input int last);
    int cycles = 0;
    for (int chain = first; chain <= last; chain++) cycles = length[chain] > cycles ? length[chain] : cycles;
    cycles *= 2;
    for (int t = 0; t < cycles; t++) begin
      for (int chain = first; chain <= last; chain++) scan_in[chain] = pattern(chain, t);
      #(HALF);
      if (apb) apb_pclk = 1;
      else core_clk = 1;
      #(HALF);
      if (apb) apb_pclk = 0;
      else core_clk = 0;
      for (int chain = first; chain <= last; chain++) begin
        int entered = t - length[chain] + 1;
        if (entered < 0 || entered + length[chain] > cycles) continue;
        checked[chain]++;
        if (scan_out[chain] !== (pattern(chain, entered) ^ inverted[chain])) begin
          errors[chain]++;
          if (errors[chain] <= 3)
            $display("chain %0d: scan_out is %b after edge %0d, expected %b", chain, scan_out[chain], t,
                     pattern(chain, entered) ^ inverted[chain]);
        end
      end
    end
  endtask

  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      if ($value$plusargs($sformatf("inverted_%0d=%%d", chain), flag)) inverted[chain] = flag != 0;
    end

    shift(0, 0, APB_CHAIN - 1);
    shift(1, APB_CHAIN, APB_CHAIN);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] || checked[chain] < length[chain]) failed++;
    end
    if (failed) $error("%0d scan chains failed", failed);
    else $display("scan shift passed");
    $finish;
  end

endmodule
