Sign-off of the first routed layout
===================================

The first layout routed through the new stages (lane cross 67 um, placement density 0.6, reset and scan enable left
to repair) reached the flow's own final report with setup WNS +0.06 ns at nominal RC, no DRC marker from the router
and no antenna violation. The whole sign-off run found these layout and timing items::

    FAIL  slack        38 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.6451 ns, u_apb_bridge.core_write$_DFFE_PN0P_/Q to
           u_regfile.core_rdata[29]$_DFFE_PN0P_/D; 4 of 16776 endpoints miss, by 1.031 ns in all
      fail setup/shift/slow_1p08V_125C: -6.3809 ns, core_rst_n to u_apb_bridge.u_core_reset_sync.u_stage1/D
      fail setup/shift/typ_1p20V_25C: -4.5202 ns (same path)
      fail setup/shift/fast_1p32V_m40C: -3.4985 ns (same path)
    FAIL  electrical   18 of 19 items passed
      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[7]

Causes and fixes:

- The register file's read multiplexer drives long wires from weak cells (a22oi_1 into 130 fF at 1.7 ns slew).
  Sign-off extracts the slow corner with 12 % more capacitance than the flow's estimate. Repair after the tree and
  after global routing now keeps 0.3 ns in hand (SETUP_SLACK_MARGIN).
- In shift mode core_rst_n had the 10 ns port budget on core_clk, and the 8.5 ns bound between the clocks then held
  it against the APB clock's reset level synchronizer. The resets now have a zero delay on their own clock and the
  8.5 ns bound from the port, as in functional mode. That bound also covers recovery from the port through the reset
  tree in shift mode, which the repair-built tree (30 levels, 8.6 ns) missed by 0.10 ns; the reset tree is now built
  by location (see the reset record) and reaches its pins in about 3 ns.
- scan_in[0] and scan_in[7] fed their first scan flop directly. Each scan input now gets a buffer at its pin when the
  chains are stitched. On a later trial, repair joined u_apb_reset.u_stage1 straight to apb_presetn to save a
  buffer; the port nets are now kept (dont_touch) after placement.

The same run passed placement, macros, grid, routing, antenna, parasitics, corners, clocks, sdc, constrained,
exceptions, power, ir (fed over all TopMetal1 pins), equiv, rtl and lvs; back-end DRC found no marker.
