Release 1.2
===========

Release 1.2 adds the speed grade ``incheon_qtr_four_lane_130``: the four-lane derivative's frozen RTL, bench and
model closed at a 7.692 ns core period (130 MHz) on release 1.1's footprint. Its layout is the one that the flow files
of commit ``73f8641`` build, with the derivative's outline, pins, macros and grid, the constraints derived from the
released ones, the 478 um cross, a kept chain of repeaters on the core reset root, kept buffers at the ``scan_mode``
and ``scan_en`` ports, and sign-off's cut resistances in the ECO stage's extraction. Releases 1.0 and 1.1 are built
by the same commands with their own settings.

The grade met 7.692 ns at its first routed layout. Two further layouts mended the electrical limits only: the first
left ``scan_mode`` unbuffered (1.23 ns of slew against 1.0 ns at sign-off's slow corner), and the second gave it a
buffer that repair then sized down. With both scan ports on kept ``sg13g2_buf_16`` cells the third layout passed, and
its ECO stage found nothing to repair (+0.260 ns setup and +0.056 ns hold on its own extraction).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Verdict
   * - ``signoff run ... --only slack,electrical,clocks``, first layout (no scan port buffers), own ``--out``
     - ``ad138a4``
     - 8 min
     - ``SIGNOFF FAIL``: setup +0.313 ns and hold +0.039 ns pass; electrical fails on 9 pins of the ``scan_mode``
       and ``scan_en`` nets, up to 1.229 ns against 1.0 ns
   * - the same, second layout (a buffer at ``scan_mode``, sized down by repair)
     - ``ad138a4``
     - 7 min
     - ``SIGNOFF FAIL``, the same 9 pins
   * - the same, third layout (kept ``sg13g2_buf_16`` at both ports, cut resistances in the ECO stage)
     - ``73f8641``
     - 7 min
     - ``SIGNOFF PARTIAL``: slack, electrical and clocks pass; setup +0.311 ns, hold +0.054 ns
   * - ``signoff run signoff/incheon_qtr_four_lane_130.toml -j 8 --record`` on the third layout
     - ``f6f8909``
     - 32 min
     - ``SIGNOFF PASS incheon_qtr_four_lane_130`` (29 passed), figures written to ``runs/signoff.csv``
   * - ``make LEVEL=four_lane_130 power-runs`` and ``checks`` on that run's folder
     - ``f6f8909``
     - 25 min
     - every own check passed
   * - ``make LEVEL=four_lane_130 views-level`` on that run's folder
     - ``f6f8909``
     - 7 min
     - views written, their checks and the top-level read passed at every mode and corner, every port within
       0.141 ns of sign-off on the unsafe side (``scan_out[6]`` setup at the slow corner)

   * - ``.ci/run``, clean checkout, empty HOME
     - ``ce23494``, ``14b55b3``
     - 9 min 15 s, 9 min 12 s
     - passed (release 1.0 beside the four-lane levels, at 7 threads each)
   * - ``make signoff``, clean checkout, empty ``build/`` and HOME, 8 threads
     - ``b4ec26e``
     - 2 h 55 min
     - ``SIGNOFF PASS`` for ``incheon_qtr``, ``incheon_qtr_four_lane`` and ``incheon_qtr_four_lane_130`` (30 passed
       each, the record among them), both references open on their 22 no-layout rows only, every own check passed
       on all three layouts; the final DEF and netlist of releases 1.0 and 1.1 equal those of their release builds
       byte for byte, and the grade's equal those of the layout above
   * - ``make views``, same checkout
     - ``b4ec26e``
     - 4 min
     - views of every level and both references written, their checks and the top-level reads passed at every mode
       and corner (release 1.0's and 1.1's views were made first, at 4 threads, while the grade's sign-off ran)
   * - ``make check-clock-tree`` for each level and ``check-clock-slew`` for the grade, at ``ce23494`` on the same
       build, with the two checks on one shared session script
     - ``ce23494``
     - 10 min
     - passed with the same figures as in the clean run (2.118 / 0.377 ns, 2.360 / 0.343 ns and 2.348 / 0.343 ns at
       the slow corner; slew 0.256 ns)
   * - ``signoff run signoff/incheon_qtr_four_lane_130.toml --release -j 4``, own ``--out``, same build
     - ``ce23494``
     - 55 min
     - ``SIGNOFF PASS incheon_qtr_four_lane_130`` (30 passed) under the release bars, where no item may stay open;
       the kit's extra rules are left out of a release of over 10,000 cells
   * - ``signoff run signoff/incheon_qtr_four_lane_130_extra_rules.toml --only drc -j 4``, own ``--out``, same build
     - ``ce23494``
     - 5 h 39 min
     - ``PASS drc``: the main decks and every extra rule group with no marker

Budget by unit
--------------

Worst setup, recovery or output slack of each unit's register endpoints in functional mode at the slow corner
(``python3 scripts/unit_slacks.py``). The derivative's column is its routed layout of ``1c26e94`` timed at 7.692 ns
with its sign-off parasitics and the grade's constraints. The first placement of the grade is timed with estimated
parasitics and ideal clocks, and the sign-off column is the whole run's timing. The last column counts the grade's
endpoints that keep less than 0.4 ns at sign-off.

==========================  =========  ======================  ======================  ===============  ===================
Unit                        Endpoints  Derivative at 7.692 ns  Grade, first placement  Grade, sign-off  Grade within 0.4 ns
==========================  =========  ======================  ======================  ===============  ===================
RAM reads                   256        +0.284                  +0.184                  +0.311           127
ports                       410        +0.581                  +1.144                  +1.108           0
crossings and resets        10584      +0.127                  +2.692                  +1.576           0
loop unit                   4771       -0.329 (21 failing)     +0.618                  +0.367           1
normalizer                  1064       +0.090                  +0.483                  +0.464           0
output queue                352        +0.545                  +1.064                  +0.877           0
lane 0 mixer                512        +0.420                  +0.738                  +0.434           0
lane 0 accumulators         1536       +0.558                  +0.896                  +0.811           0
lane 0 other                1237       +0.488                  +0.887                  +0.899           0
lane 1 mixer                512        +0.366                  +0.727                  +0.631           0
lane 1 accumulators         1536       +0.520                  +0.867                  +1.121           0
lane 1 other                1238       +0.547                  +0.984                  +0.959           0
lane 2 mixer                511        +0.368                  +0.718                  +0.569           0
lane 2 accumulators         1536       +0.615                  +0.839                  +0.953           0
lane 2 other                1236       +0.524                  +0.438                  +0.969           0
lane 3 mixer                512        +0.402                  +0.606                  +0.671           0
lane 3 accumulators         1534       +0.402                  +0.421                  +1.092           0
lane 3 other                1237       +0.415                  +0.919                  +0.968           0
front end                   273        +2.047                  +2.432                  +2.284           0
register file / APB bridge  1302       +0.117                  +1.556                  +1.007           0
shared clock gate           1          -                       -                       +1.727           0
==========================  =========  ======================  ======================  ===============  ===================

On the derivative 21 endpoints fail at 7.692 ns, all in the loop unit, and 28 keep less than +0.05 ns. On the grade
every unit meets the period from the first placement on. The history RAM reads are the tightest unit at both stages,
since the RAM's clock-to-output is 6.9 ns of the period, and the loop unit follows. Each lane's mixer keeps at least
0.43 ns and its accumulators 0.81 ns, with both in the lane's own region.

Loop unit
---------

The derivative's worst filter-to-rate path at 7.692 ns, ``u_loop.filter_valid[3]`` to ``u_loop.rate_code[7]``, spends
2.54 ns in two cells: an ``sg13g2_a22oi_1`` with a 0.786 ns edge into an ``sg13g2_nand4_1`` that drives 103 fF with a
1.864 ns edge (1.845 ns of delay). Synthesis at 7.692 ns and repair under the 1.0 ns transition limit leave the
grade's worst path of that group (to ``u_loop.rate_code[16]``) at +1.048 ns: its largest edge is 0.319 ns and no cell
takes more than 0.40 ns. The electrical check holds every data pin of the layout to 1.0 ns at the slow corner.

Reset root
----------

Shift-mode slack of the paths from ``core_rst_n`` against the 7.6 ns bound, by estimate on the clock-tree databases
(``scripts/reset_slacks.tcl``) and from the sign-off runs:

=============================  =====================  ===================  ======================
Endpoints                      Derivative, estimate   Grade, estimate      Grade, sign-off
=============================  =====================  ===================  ======================
clock gate enables (6)         -0.035 ns              +1.055 ns            +1.112 ns
recovery pins (10,429)         +1.066 ns              +1.912 ns            +2.361 ns
=============================  =====================  ===================  ======================

The derivative's sign-off read +0.770 ns at the gate enables against 8.5 ns, so -0.130 ns against 7.6 ns. On the
grade the stretch from the bypass multiplexer to the tree's top buffers is four kept ``sg13g2_buf_16`` over 1,145 um
(0.69 ns from the multiplexer's output to the last repeater's, by estimate), in place of the derivative's 15 slew buffers (2.6 ns).

Clock tree
----------

Our clock tree check with the sign-off parasitics, over 10,561 ``core_clk`` sinks and the twelve SRAM clock pins
(both modes read the same):

==========  ======  ==============  ==========  ================  ==============
Clock       Corner  Insertion (ns)  Skew (ns)   Flop skew (ns)    Mean arrival
==========  ======  ==============  ==========  ================  ==============
core_clk    slow    2.348           0.343       0.210             2.106
core_clk    typ     1.457           0.177       0.128             1.337
core_clk    fast    0.976           0.103       0.103             0.907
apb_pclk    slow    0.501           0.005       0.005             0.475
apb_pclk    typ     0.315           0.004       0.004             0.298
apb_pclk    fast    0.212           0.004       0.004             0.199
==========  ======  ==============  ==========  ================  ==============

The trunk from the west port to the six clock gates at the centre and each gate's subtree, at the slow corner:

================  ===========  ============  ==========  ======
Gate              Trunk (ns)   Subtree (ns)  Skew (ns)   Sinks
================  ===========  ============  ==========  ======
lane 0            0.729        1.501         0.216       1,632
lane 1            0.744        1.508         0.234       1,632
lane 2            0.744        1.505         0.245       1,632
lane 3            0.731        1.505         0.213       1,632
shared units      0.941        1.354         0.122       3,081
output queue      1.144        1.115         0.037       256
================  ===========  ============  ==========  ======

The subtrees, not the trunk, hold most of the insertion. 784 sinks hang from the trunk without a gate (the RAM clock
pins, the synchronizers and the spare flops among them). Every SRAM read clock arrives 0.163 to 0.178 ns before its
earliest capture register at the slow corner and 0.064 to 0.074 ns before it at the fast corner. The clock-path slew
check reads 15,157 pins in each mode and corner, and the worst is 0.256 ns (``clkbuf_8_2_0_core_clk/A``, slow).

Timing
------

The five worst setup paths of each mode at the slow corner and the five worst hold paths at the fast corner
(``python3 scripts/timing_tables.py RUN --worst 5``):

Setup, func, slow corner:

==  ==========  ====================================================  =====================================================
#   Slack (ns)  Endpoint                                              Startpoint
==  ==========  ====================================================  =====================================================
1   +0.311      ``g_lane[0].u_lane.history_capture[30]$_DFF_PN0_/D``  ``g_lane[0].u_lane.u_history_ram.u_macro/A_DOUT[30]``
2   +0.312      ``g_lane[3].u_lane.history_capture[0]$_DFF_PN0_/D``   ``g_lane[3].u_lane.u_history_ram.u_macro/A_DOUT[0]``
3   +0.313      ``g_lane[0].u_lane.history_capture[31]$_DFF_PN0_/D``  ``g_lane[0].u_lane.u_history_ram.u_macro/A_DOUT[31]``
4   +0.315      ``g_lane[3].u_lane.history_capture[1]$_DFF_PN0_/D``   ``g_lane[3].u_lane.u_history_ram.u_macro/A_DOUT[1]``
5   +0.316      ``g_lane[0].u_lane.history_capture[29]$_DFF_PN0_/D``  ``g_lane[0].u_lane.u_history_ram.u_macro/A_DOUT[29]``
==  ==========  ====================================================  =====================================================

Hold, func, fast corner:

==  ==========  ===================================================  =================================================
#   Slack (ns)  Endpoint                                             Startpoint
==  ==========  ===================================================  =================================================
1   +0.054      ``u_frontend.input_data[13]$_DFF_PN0_/D``            ``smp_data[13]``
2   +0.055      ``u_frontend.input_data[5]$_DFF_PN0_/D``             ``smp_data[5]``
3   +0.066      ``g_lane[3].u_lane.u_history_ram.u_macro/B_DIN[0]``  ``g_lane[3].u_lane.term_buffer[0]$_DFFE_PN0P_/Q``
4   +0.069      ``u_frontend.input_data[40]$_DFF_PN0_/D``            ``smp_data[40]``
5   +0.071      ``u_frontend.input_data[34]$_DFF_PN0_/D``            ``smp_data[34]``
==  ==========  ===================================================  =================================================

Setup, shift, slow corner:

==  ==========  =============================================  ==============
#   Slack (ns)  Endpoint                                       Startpoint
==  ==========  =============================================  ==============
1   +1.112      ``g_lane[0].u_lane.u_clock_gate.u_cell/GATE``  ``core_rst_n``
2   +1.320      ``u_shared_gate.u_cell/GATE``                  ``core_rst_n``
3   +1.508      ``g_lane[1].u_lane.u_clock_gate.u_cell/GATE``  ``core_rst_n``
4   +1.515      ``g_lane[2].u_lane.u_clock_gate.u_cell/GATE``  ``core_rst_n``
5   +1.713      ``g_lane[3].u_lane.u_clock_gate.u_cell/GATE``  ``core_rst_n``
==  ==========  =============================================  ==============

Hold, shift, fast corner:

==  ==========  =========================================  ================
#   Slack (ns)  Endpoint                                   Startpoint
==  ==========  =========================================  ================
1   +0.054      ``u_frontend.input_data[13]$_DFF_PN0_/D``  ``smp_data[13]``
2   +0.055      ``u_frontend.input_data[5]$_DFF_PN0_/D``   ``smp_data[5]``
3   +0.069      ``u_frontend.input_data[40]$_DFF_PN0_/D``  ``smp_data[40]``
4   +0.071      ``u_frontend.input_data[34]$_DFF_PN0_/D``  ``smp_data[34]``
5   +0.072      ``u_frontend.input_data[43]$_DFF_PN0_/D``  ``smp_data[43]``
==  ==========  =========================================  ================

Every SRAM read path at the slow corner in functional mode, by RAM. The 256 paths with their capture registers are in
``runs/four_lane_130_ram_reads.csv`` (``python3 scripts/timing_tables.py RUN --ram-reads FILE``).

=====================================  =====  =================
SRAM                                   Paths  Setup slack (ns)
=====================================  =====  =================
``g_lane[0].u_lane.u_code_ram``        32     +1.798 to +1.859
``g_lane[0].u_lane.u_history_ram``     32     +0.311 to +0.363
``g_lane[1].u_lane.u_code_ram``        32     +1.803 to +1.868
``g_lane[1].u_lane.u_history_ram``     32     +0.347 to +0.403
``g_lane[2].u_lane.u_code_ram``        32     +1.816 to +1.894
``g_lane[2].u_lane.u_history_ram``     32     +0.331 to +0.395
``g_lane[3].u_lane.u_code_ram``        32     +1.817 to +1.847
``g_lane[3].u_lane.u_history_ram``     32     +0.312 to +0.382
=====================================  =====  =================

Hold at the 380 SRAM input pins in functional mode (``--ram-holds``): +0.231 ns at the slow corner, +0.134 ns at the
typical corner and +0.066 ns at the fast corner, each worst at a write data pin of lane 3's history RAM. The worst hold
of the layout is +0.054 ns at the fast corner, on the sample inputs.

The port paths keep at least 1.108 ns of setup slack in functional mode at the slow corner (worst from ``ang_ready``
into the output queue), above the plan's 1 ns.

Own checks
----------

Every own check passed on the grade's final layout:

==============================  ==============================================
Check                           Speed grade
==============================  ==============================================
utilization                     52.55%, target 52% within 3 points (at most 55%)
insertion and skew, slow        2.348 ns and 0.343 ns over 10,561 sinks, 12 SRAM clock pins among them
insertion and skew, fast        0.976 ns and 0.103 ns
SRAM clocks                     each read clock ahead of its earliest capture register at every corner
clock-path slew                 0.256 ns worst over 15,157 pins, every mode and corner (limit 0.5 ns)
footprint                       final abstract equal to the derivative's: 224 pins, 6 obstruction shapes, 2,535 x
                                1,690 um
idle over full-load power       6.70% (7.01 mW against 104.71 mW of standard cells)
grid current                    every layer and via inside the kit's DC limits
TopMetal2                       passed, no TM2.bR place under 5 um
reset simulations               no control output unknown after reset; the valid-stage check on the RTL and the
                                final netlist, 0 of 7 stages skipped
loop latency at the lanes       passed, four coincident dumps
scan shift                      eight chains (seven of 1,495 flops, one of 88), no wrong bit
==============================  ==============================================

Function
--------

The locked bench passes all ten runs at 7.692 ns on the RTL, the synthesized netlist and the final netlist (bench and
gate-level checks of the whole run), with the same latencies as the derivative: 23 cycles of loop latency, 56 for the
last of four coincident dumps, and 24 cycles of angle latency. Coverage is 100% of lines and 99.8% of branches.
Mutants score 93.3% (28 of 30 caught) and control mutants 100%. The two survivors are the derivative's, both
equivalent at the ports: mutant 13 (``u_frontend.input_valid`` never reset) and mutant 29 (``u_normalizer.busy``
stuck high through ``unit_count[3]``, which only holds the shared clock gate open), with the reasons in the run record
of the four-lane function on the RTL. The bench is locked, so no better test can be added for them here.

Under the release bars
----------------------

The grade's layout from the clean checkout of ``b4ec26e`` then passed a run under the release bars, which allow no
open item and count only the design's own bench for coverage and mutants (``signoff run
signoff/incheon_qtr_four_lane_130.toml --release -j 4``, from a checkout of ``ce23494`` on that build, whose
configuration, limits, constraints and layout are those of ``b4ec26e``; 55 min beside two runs of the extra DRC
rules). Excerpt of its summary::

    PASS  bench        14 of 14 items passed, 803 s
    PASS  slack        39 of 39 items passed, 2064 s
    PASS  coverage     3 of 3 items passed, 2722 s
    PASS  drc          3 of 3 items passed, 3172 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 3253 s
            note: survivor 13 (all): rtl/qtr_frontend.sv:21: u_frontend.input_valid is never reset
            note: survivor 29 (all): rtl/qtr_normalizer.sv:264: u_normalizer.unit_count[3] stuck at 1 in
            'unit_count[lane] != 4'd0', in the logic of u_normalizer.busy (Yosys's $reduce_bool, pin A, bit 3 of 4)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS incheon_qtr_four_lane_130: 30 passed; not applicable: frozen, rebuilt, levels, faults

Extra DRC rules
---------------

The kit's extra rules ran on the grade's final layout from the clean checkout of ``b4ec26e`` in a run of their own
(``signoff run signoff/incheon_qtr_four_lane_130_extra_rules.toml --only drc -j 4``, own ``--out``, from a checkout of
``ce23494``, whose configuration and layout are those of ``b4ec26e``; beside the release-bar run, the metal-only ECO's
extra rules and CI)::

    PASS  drc          3 of 3 items passed, 20387 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL incheon_qtr_four_lane_130_extra_rules (not signed off): 1 passed; not run: lock, design, ...

The verdict is partial only because ``--only drc`` leaves the other checks out, which the whole run passes on the
same layout. Every result database of the run holds no marker: the main deck's wells, front end and back end (722 to
1,064 s each), extra group 0 (14,676 s), groups 1 to 3 (LU.a, LU.d, LU.d1; 1,672 to 1,825 s), the latch-up group
LU.c and LU.c1 (19,975 s on one core) and group 5 (991 s). An earlier run on the layout of ``f6f8909`` (the same
layout) had been stopped at a landing with its main decks and four groups finished; it gave no verdict.

What we would try next
----------------------

- The history RAM reads are the tightest paths (+0.311 ns). The RAM's clock-to-output takes 6.9 ns, so the margin
  comes from the clock alone: the RAM clock pins arrive 0.16 to 0.18 ns before their capture registers, and moving
  each history RAM's clock pin one buffer level up the tree, as the post-tree step already does for a late RAM clock,
  would add about one buffer delay.
- The loop unit's worst path (+0.367 ns, into ``u_loop.envelope_high``) is next; synthesis at high effort is the
  first thing to try there, since the RTL is frozen.
- The ``scan_out`` ports' models read up to 0.141 ns more setup slack at a top than sign-off, within the 0.154 ns
  bound but nearer it than at 8.51 ns.

Open
----

- Two mutants survive, as in release 1.1, both equivalent at the ports.
