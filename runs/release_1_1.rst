Release 1.1
===========

Release 1.1 adds the four-lane derivative ``incheon_qtr_four_lane``: the frozen RTL with ``QTR_NUM_LANES = 4``, the
eight SRAMs of the memory plan and the planned four-lane floorplan on a die of 2,535 x 1,690 um. Its layout is the one
that the flow files of commit ``1c26e94`` build, with the release's hook scripts and its own outline, spare count and
cross width. Release 1.0 is built by the same commands with its own settings and stays as it was.

The derivative's first layout met the flow's targets at its first run. The clock tree trial on the first placement
(run record of the four-lane clock tree trial) then held the central cross at 250 um, and that layout is the one we
kept. Its ECO stage found nothing to repair (+0.441 ns setup and +0.039 ns hold on its own extraction), so the routed
database went to the finish stage as it was.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Verdict
   * - ``signoff run signoff/incheon_qtr_four_lane.toml -j 6``, layout of ``1c26e94``
     - ``1c26e94``
     - 44 min
     - ``SIGNOFF FAIL`` on the record check alone (29 passed), since ``runs/signoff.csv`` had no row for the level yet.
       The bench of ``d5f3744`` was merged while it ran, so its mutant figure (95% of control mutants) mixes both benches
   * - ``signoff run signoff/incheon_qtr_four_lane.toml -j 6 --record``, own ``--out``
     - ``d5f3744``
     - 51 min
     - ``SIGNOFF PASS incheon_qtr_four_lane`` (29 passed), figures written to ``runs/signoff.csv``
   * - ``make LEVEL=four_lane checks`` and ``power-runs`` on the first run's folder
     - ``d5f3744``
     - 20 min
     - every own check passed
   * - ``make LEVEL=four_lane views-level`` on the first run's folder
     - ``0eb9230``
     - 6 min
     - views written, their checks and the top-level read passed at every mode and corner
   * - the kit's extra DRC rules, ``signoff run signoff/incheon_qtr_four_lane_extra_rules.toml --only drc -j 4``, own ``--out``
     - ``1c26e94``
     - over 5 h, not finished at this landing
     - every rule group but the latch-up group (LU.c and LU.c1) finished with no marker, and the main decks too;
       the latch-up group was still running on one core when the working session ended
   * - the same, ``-j 8``, own ``--out``, on the clean-checkout build (the same DEF and netlist)
     - ``36eb736``
     - 6 h 1 min
     - ``PASS drc`` (3 of 3 items), no marker in any rule group; group 0 took 15,107 s and the latch-up group
       20,932 s, each on one core
   * - ``.ci/run``, clean checkout, empty HOME
     - ``0eb9230``
     - 16 min
     - passed
   * - ``make signoff``, clean checkout, empty ``build/`` and HOME, 8 threads
     - ``36eb736``
     - 119 min
     - ``SIGNOFF PASS incheon_qtr`` (30 passed) and ``SIGNOFF PASS incheon_qtr_four_lane`` (30 passed), both
       references open on their 22 no-layout rows only, every own check passed on both layouts; release 1.0's final
       DEF and netlist equal those of its release build byte for byte, and the derivative's equal those of the
       layout above
   * - ``make views``, same checkout, 4 threads
     - ``36eb736``
     - 4 min
     - views of both levels and both references written, their checks and the top-level reads passed at every mode
       and corner
   * - ``signoff run signoff/incheon_qtr_four_lane.toml --release -j 4``, own ``--out``, on the same checkout's build
     - ``36eb736``
     - 55 min
     - ``SIGNOFF PASS incheon_qtr_four_lane`` (30 passed) under the release bars, where no item may stay open; the
       kit's extra rules are left out of a release of over 10,000 cells

Timing
------

The five worst setup paths of each mode at the slow corner and the five worst hold paths at the fast corner, from the
sign-off's timing of the layout (both whole runs gave the same lists; ``python3 scripts/timing_tables.py RUN --worst 5``
writes them from a run's folder).

Setup, func, slow corner:

==  ==========  ======================================  ======================================
#   Slack (ns)  Endpoint                                Startpoint
==  ==========  ======================================  ======================================
1   +0.489      ``u_loop.rate_code[7]$_DFFE_PN0P_/D``   ``u_loop.filter_valid[3]$_DFF_PN0_/Q``
2   +0.517      ``u_loop.rate_code[12]$_DFFE_PN0P_/D``  ``u_loop.filter_valid[3]$_DFF_PN0_/Q``
3   +0.542      ``u_loop.rate_code[10]$_DFFE_PN0P_/D``  ``u_loop.filter_valid[3]$_DFF_PN0_/Q``
4   +0.545      ``u_loop.rate_code[0]$_DFFE_PN0P_/D``   ``u_loop.filter_valid[3]$_DFF_PN0_/Q``
5   +0.546      ``u_loop.rate_code[11]$_DFFE_PN0P_/D``  ``u_loop.filter_valid[3]$_DFF_PN0_/Q``
==  ==========  ======================================  ======================================

Hold, func, fast corner:

==  ==========  ====================================================  ==========================================================
#   Slack (ns)  Endpoint                                              Startpoint
==  ==========  ====================================================  ==========================================================
1   +0.042      ``g_lane[2].u_lane.u_code_ram.u_macro/A_ADDR[3]``     ``g_lane[2].u_lane.code_address[3]$_DFFE_PN0P_/Q``
2   +0.045      ``g_lane[3].u_lane.u_history_ram.u_macro/B_DIN[13]``  ``g_lane[3].u_lane.term_buffer[13]$_DFFE_PN0P_/Q``
3   +0.053      ``g_lane[0].u_lane.u_code_ram.u_macro/A_ADDR[5]``     ``g_lane[0].u_lane.code_address[5]$_DFFE_PN0P_/Q``
4   +0.057      ``g_lane[0].u_lane.u_history_ram.u_macro/B_DIN[9]``   ``g_lane[0].u_lane.term_buffer[9]$_DFFE_PN0P_/Q``
5   +0.058      ``g_lane[1].u_lane.u_history_ram.u_macro/A_ADDR[4]``  ``g_lane[1].u_lane.history_read_address[4]$_DFFE_PN0P_/Q``
==  ==========  ====================================================  ==========================================================

Setup, shift, slow corner:

==  ==========  =============================================  ==============
#   Slack (ns)  Endpoint                                       Startpoint
==  ==========  =============================================  ==============
1   +0.770      ``g_lane[3].u_lane.u_clock_gate.u_cell/GATE``  ``core_rst_n``
2   +1.042      ``g_lane[1].u_lane.u_clock_gate.u_cell/GATE``  ``core_rst_n``
3   +1.396      ``u_shared_gate.u_cell/GATE``                  ``core_rst_n``
4   +1.607      ``u_queue_gate.u_cell/GATE``                   ``core_rst_n``
5   +1.623      ``g_lane[0].u_lane.u_clock_gate.u_cell/GATE``  ``core_rst_n``
==  ==========  =============================================  ==============

Hold, shift, fast corner:

==  ==========  ===================================================  =============================================
#   Slack (ns)  Endpoint                                             Startpoint
==  ==========  ===================================================  =============================================
1   +0.081      ``u_loop.front_wait[1][2]$_DFF_PN0_/SCD``            ``u_apb_bridge.core_wdata[16]$_DFFE_PN0P_/Q``
2   +0.084      ``u_loop.sum_store[3][2][3]$_DFFE_PN0P_/SCD``        ``u_regfile.window_data[29]$_DFFE_PN0P_/Q``
3   +0.085      ``u_loop.sum_store[0][2][3]$_DFFE_PN0P_/SCD``        ``u_regfile.window_data[28]$_DFFE_PN0P_/Q``
4   +0.087      ``g_lane[0].u_lane.accumulator[243]$_DFF_PN0_/SCD``  ``u_regfile.window_data[23]$_DFFE_PN0P_/Q``
5   +0.094      ``u_loop.sum_store[2][3][6]$_DFFE_PN0P_/SCD``        ``u_regfile.window_data[13]$_DFFE_PN0P_/Q``
==  ==========  ===================================================  =============================================


Every SRAM read path at the slow corner in functional mode, by RAM. The 256 paths with their capture registers are in
``runs/four_lane_ram_reads.csv``, written by ``python3 scripts/timing_tables.py RUN --ram-reads FILE`` from the same
run.

==================  ======  ==========================
SRAM                Paths   Setup slack (ns)
==================  ======  ==========================
lane 0 code         32      +2.638 to +2.663
lane 0 history      32      +1.127 to +1.189
lane 1 code         32      +2.638 to +2.677
lane 1 history      32      +1.141 to +1.203
lane 2 code         32      +2.485 to +2.516
lane 2 history      32      +1.128 to +1.180
lane 3 code         32      +2.592 to +2.629
lane 3 history      32      +1.102 to +1.172
==================  ======  ==========================

The history RAMs' reads are the tightest of the RAM paths, as in release 1.0 (+1.056 to +1.183 ns there), and every
RAM's clock arrives before its capture registers' clock.

What we would try next
~~~~~~~~~~~~~~~~~~~~~~

- Functional setup, +0.489 ns. The five worst paths run from the loop unit's filter entry of lane 3
  (``filter_valid[3]``) into the rate write-back register. Half of their delay is two weak gates on loaded nets: a
  ``sg13g2_nand4_1`` drives 103 fF with a 1.86 ns edge (1.85 ns of delay), after a ``sg13g2_a22oi_1`` with a 0.79 ns
  edge. Sizing those two gates up or buffering the 103 fF net would take most of a nanosecond off. The flow's repair
  leaves them, because the path meets its margin, and the ECO stage repairs only below 0.05 ns.
- Shift setup, +0.770 ns. The worst shift paths go from the ``core_rst_n`` pin through the reset synchronizer's scan
  bypass and the core reset tree into the clock gates' enables, under the shift mode's 10 ns input budget. Between
  the bypass multiplexer and the tree's root the repair left a chain of 15 slew buffers (2.6 ns). Placing the
  synchronizer next to the tree's root, or rooting the tree at the multiplexer, would remove most of that chain.
- Hold, +0.042 ns at the fast corner, into SRAM address and data pins (lane 2's code RAM address, lane 3's history
  RAM write data). The ECO stage keeps a 0.02 ns hold margin everywhere. A larger margin for the SRAM input pins
  alone, or a delay cell on each of those pins, would add margin where the SRAM's own hold figure is least certain.
- Clock insertion, 2.360 ns at the slow corner. Most of it is the trunk from the west pin to the gates at the centre.
  A wider trunk buffer or a non-default rule on the trunk would shorten it.

Under the release bars
----------------------

The derivative's layout from the clean checkout then passed a run under the release bars, which allow no open item
and count only the design's own bench for coverage and mutants (``signoff run signoff/incheon_qtr_four_lane.toml
--release -j 4``, from the checkout of ``36eb736`` on its own build, 55 min). Excerpt of its summary::

    PASS  bench        14 of 14 items passed, 2310 s
    PASS  coverage     3 of 3 items passed, 2449 s
    PASS  slack        39 of 39 items passed, 2697 s
    PASS  drc          3 of 3 items passed, 2794 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 3216 s
            note: survivor 13 (all): rtl/qtr_frontend.sv:21: u_frontend.input_valid is never reset
            note: survivor 29 (all): rtl/qtr_normalizer.sv:264: u_normalizer.unit_count[3] stuck at 1 in
            'unit_count[lane] != 4'd0', in the logic of u_normalizer.busy (Yosys's $reduce_bool, pin A, bit 3 of 4)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS incheon_qtr_four_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the clean-checkout run: setup +0.489 ns (func, slow), hold +0.042 ns (fast), 105.74 mW.

Extra DRC rules
---------------

The kit's extra DRC rules, which the sign-off leaves out of a release of over 10,000 cells, passed on the
derivative's layout in a run of their own (``signoff run signoff/incheon_qtr_four_lane_extra_rules.toml --only drc
-j 8 --out build/signoff/four_lane_extra_rules``, on the clean checkout's build of ``36eb736``, whose DEF and netlist
equal those of the layout of ``1c26e94``). Excerpt::

    PASS  drc          3 of 3 items passed, 21646 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL incheon_qtr_four_lane_extra_rules (not signed off): 1 passed; not run: lock, design, ...

The verdict is partial only because ``--only drc`` leaves the other checks out, which the derivative's whole sign-off
passes on the same layout. A first run on the layout of ``1c26e94`` ended with its working session before the
latch-up group had finished.

=========================================  ==============  ==============
Rule group                                 Release 1.0     Derivative
=========================================  ==============  ==============
main deck: wells, front end, back end      10 to 16 min    12 to 15 min
extra group 0                              9,015 s         15,107 s
extra groups 1, 2 and 3                    19 to 22 min    29 to 35 min
extra group 4 (LU.c, LU.c1)                12,785 s        20,932 s
extra group 5                              11 min          15 min
=========================================  ==============  ==============

Own checks
----------

Every own check passed on the derivative's final layout in the clean-checkout run, with the same figures as on the
layout built before it:

==============================  ==============================================
Check                           Four-lane derivative
==============================  ==============================================
utilization                     52.58%, target 52% within 2 points
insertion and skew, slow        2.360 ns and 0.343 ns over 10,561 sinks, 12 SRAM clock pins among them
insertion and skew, fast        0.994 ns and 0.110 ns
idle over full-load power       6.81% (6.97 mW against 102.32 mW of standard cells)
grid current                    every layer and via inside the kit's DC limits
TopMetal2                       passed, no TM2.bR place under 5 um
reset simulations               no control output unknown after reset; the valid-stage check on the RTL and the
                                final netlist, 0 of 7 stages skipped
loop latency at the lanes       passed, four coincident dumps
scan shift                      eight chains (seven of 1,495 flops, one of 88), no wrong bit
==============================  ==============================================

Function
--------

The bench passes all ten runs at four lanes on the RTL, the synthesized netlist and the final netlist, and the
latency run has all four lanes end a period on one edge (loop latency 23 cycles, 56 for the last of four coincident
dumps, angle latency 24 cycles). Coverage is 100% of lines and 99.8% of branches. Two mutants survive, both
equivalent at the ports (run record of the four-lane function on the RTL). The four-lane sky130 reference is in its
own run record. In the clean-checkout run its mutants kept the same two survivors, since the APB run's check of
every lane's full-scale flags now catches mutant 108, which had survived in its earlier run.

Open
----

- Clock insertion leaves 0.04 ns under the review's 2.4 ns bound at the slow corner.
- The ECO stage's own extraction reads a tenth of the technology LEF's via resistance, as the views' did. Its slack
  has matched the sign-off's within 17 ps on release 1.0, and changing it would rebuild release 1.0's layout.
