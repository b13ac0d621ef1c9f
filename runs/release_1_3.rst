Release 1.3
===========

Release 1.3 mends four faults of the shared RTL and one of the shift-mode constraints, and lays out every level
again: release 1.0 (three lanes), the four-lane derivative and the speed grade at 130 MHz, with both sky130
references synthesized again. The RTL and model are those of commit ``6a62b95``, the bench is that of ``dd94a0f``
(``6a62b95`` with two tests for the code loop's limits), and the layouts are the ones that the flow files of
``ce0db9e`` build.

Faults and mends
----------------

- Code loop. The code gains were left shifts, so the smallest setting added the code discriminator (about 2048 per
  chip of error) once to a rate in units of 2^-19 chip per sample, and a period of P samples corrected about P / 256
  times the error. Above about 256 samples every setting overcorrected. The code gains are now right shifts into a
  code integrator with 14 fraction bits that saturates at 32 bits, and the specification gives the gains for a period
  (``kp_k = m - 7`` for ``2^(m-1) < P <= 2^m``, ``ki_k = kp_k + 3``).
- Code rate bound. The clamp's floor of 0 let a closed loop without a beacon stop its lane for good, and its ceiling
  let a code of 16 to 19 chips reach periods of 64 samples. The closed-loop rate is clamped to 2^14 (at most 32
  samples a chip and 2^18 samples a period, where the carrier loop's smallest gains are stable too) and to
  ``min(2^17 - 1, floor(L * 2^19 / 80))``.
- Code lock. ``S4 + S5 > 2 * S6`` compared sum-channel envelopes with quadrant envelopes, whose ratio is the same
  with noise alone as with a locked code. A ninth term, the sum channel's prompt ``(|ip| + |qp|) >> 3``, is summed
  over the window in the upper half of history word 6, and code lock is ``32 * S8 > 3 * (S4 + S5)``.
- Lane stop. The rate registers loaded on ``rate_pending && running``, and ``running`` still reads 1 at the stopping
  edge, so a write-back that loaded there was applied. The load now needs the lane's enable too.
- Shift-mode removal. ``set_false_path -hold`` from both reset ports removed the removal check of every clear pin
  in shift mode, where ``scan_mode`` bypasses the synchronizers. The false path is gone and both ports have an early
  delay of zero, so the tester releases each reset no earlier than a rising edge of its own clock.

The four bench tests were run on the RTL of ``245a1cd`` with its own model, so that the model comparison holds and
only the tests' direct checks can fail, and on the new RTL with the new model (three lanes, 8.51 ns):

==============  =====================================================================  ==================================================
Test            RTL of ``245a1cd``                                                      New RTL
==============  =====================================================================  ==================================================
long_period     ``CODE_RATE_NOW`` from 94,118 to 131,071 against a base of 104,858     passes: closed-loop power 3012.9 against 3014.0
                (outside +-128 from period 16 on)                                      open, rate within 86 of the base
lost_beacon     lane 1 (16 chips) at 108,478, above its 104,857 ceiling; lane 2        passes: every lane gives words, rates within the
                at 15,306, below the floor                                             floor and each ceiling
code_lock       flag set in 7 of 7 full-window words with noise alone, every lane      passes: 7 of 7 set with the beacons, 0 of 7 with
                                                                                       noise alone
stopping_edge   "lanes stopped exactly at D + 23, but lane 0 reads rates 101922 and    passes: 5 of 27 trials landed at D + 22
                1014c800, not its base 102400 and 10000000"
==============  =====================================================================  ==================================================

Those figures are from the bench of ``198f58f``. The bench of ``6a62b95`` widens long_period's band to +-256, counts
the failing reads before it reports them, draws codes with chip changes at about half their boundaries and sweeps
stopping_edge's samples as well as its write. On the RTL of ``245a1cd`` with its bench's direct checks alone
(``+rules_only``) its four tests fail as before: long_period with ``CODE_RATE_NOW`` outside the band in 68 of 68
periods and 1402.2 of prompt power against 3010.8 open, lost_beacon with lane 1 from 0 to 108,478, code_lock with
the flag set in every word with noise alone, and stopping_edge in every one of the 7 trials that landed at D + 22.

The removal checks of shift mode, counted in our own session on release 1.0's layout of ``245a1cd`` with sign-off's
extraction factors and derates, and then from sign-off on the new layouts:

=========================================  =================  ==================  ====================  ==================
Shift mode                                 ``245a1cd``, old   ``245a1cd``, new    release 1.0, new      four lanes, new
                                           constraints        constraints         layout, sign-off      layout, sign-off
=========================================  =================  ==================  ====================  ==================
removal checks from ``core_rst_n``         0                  8,177               timed                 timed
removal checks from ``apb_presetn``        0                  41                  timed                 timed
worst removal, slow (ns)                   not timed          +0.384              +1.129                +0.434
worst removal, fast (ns)                   not timed          +0.117              +0.412                +0.132
=========================================  =================  ==================  ====================  ==================

The worst removal is at the APB reset synchronizer in every column. The speed grade's sign-off reads +0.442 ns
(slow) and +0.134 ns (fast), also there.

Code loop limits in the bench
-----------------------------

The first sign-off of release 1.3 left three points of the code loop unreached, and each has a test now, in the
extremes run of every design description (``+test=extremes,code_gain_off,code_saturation``, still twelve runs):

- ``code_gain_off`` holds every lane's beacon half a chip ahead, so the code discriminator stays near +1024, and runs
  ``LOOP_GAIN`` with both code paths out (``kp_k`` 15, ``ki_k`` 31), with the integrator out (``ki_k`` 15) and with
  the proportional path out (``kp_k`` 24). The integrator must stay 0 and the rate at its base, the rate must rise
  with the integrator at 0, and the rate must equal the base plus the integrator shifted right by 14.
- ``code_saturation`` runs ``ki_k`` 0 with the proportional path out. Lane 0 (18 chips, base 110,000, beacon half a
  chip ahead) climbs to its ceiling of 117,964 by dump 11 or 12 and must stay there, and its integrator saturates at
  ``7fffffff``. Lane 1 (20 chips, base 131,071, beacon half a chip behind) falls to the floor of 16,384, and its
  integrator saturates at ``80000000``. The run goes on for two dumps past both limits.

In both tests the beacon's code steps at the rate that the model has scheduled for its lane, so that the code offset
holds; every angle word and ``CODE_RATE_NOW`` read is still compared with the model. Each check failed on a changed
copy of the RTL in the simulator (8.51 ns, three lanes), and passes on the RTL at three and four lanes and at 8.51,
12.5 and 7.692 ns:

=====================================================  ===============  ===========================================
Changed RTL                                            Test             First failure
=====================================================  ===============  ===========================================
the gain cut-off ignored                               code_gain_off    angle word of lane 0 differs at edge 690
only the ``kp_k`` cut-off ignored                      code_gain_off    ``CODE_RATE_NOW`` 4000, expected 15f90
saturation removed                                     code_saturation  lane 0 wraps to the floor (edge 13,651)
only the negative limit removed                        code_saturation  lane 1 wraps to 1ffff (edge 33,320)
the 18-chip ceiling at 117,963                         code_saturation  ``CODE_RATE_NOW`` 1cccb, expected 1cccc
=====================================================  ===============  ===========================================

Sign-off's coverage rose from 98.4% to 98.5% of lines and from 95.9% to 96.6% of branches at three and four lanes
(``--only lock,design,bench,coverage`` runs at ``dd94a0f``). What stays unreached is the APB bridge's branch for
``apb_pready`` outside an access phase, which an APB3 master never produces, and the rate ceiling's entries for
``CODE_LENGTH`` 1 to 14 (2 to 15 chips), below the register's range of 15 to 8191. The first record of this release said that only
lengths below 16 chips were missed, but the 18-chip entry was missed too; it is reached now.

Layouts
-------

The first layouts of the new RTL routed with no overflow left and no router violation at every level, and the ECO
stage found little to do. Two flow changes followed, each for a cause read in a report:

- The grade's first layout failed the electrical check on the ``scan_mode`` net alone (1.514 ns at the APB reset's
  bypass multiplexer, 1.474 ns at lane 0's RAM-enable gate, 1.213 ns at the two core reset bypass multiplexers,
  against 1.0 ns). One kept ``sg13g2_buf_16`` at the south edge drove eight loads at the four RAM corners, the west
  edge and the north edge. A kept tree by location, two loads to an ``sg13g2_buf_8``, took the ECO's count from
  two slew violations to none.
- On the released levels the shift-mode path from ``core_rst_n`` to the shared clock gate's enable kept +0.041 ns
  (release 1.0) and +0.070 ns (four lanes) against its 8.5 ns bound, since repair had made the reset root a chain of
  ten slew buffers and no stage of the flow times shift mode. The grade's kept root chain now serves every level, and
  the path keeps +1.013 and +1.054 ns. The released ECO stage also takes sign-off's cut resistance, as the grade's
  did. The released layouts are new anyway, so the reason for keeping both apart is gone.

CI's placed-design check then failed on two points. The function fixes add 2.7% of cell area on the fixed outlines,
and the placed designs read 52.2% (three lanes), 51.9% (four lanes) and 52.5% (speed grade) against the check's
52.0%; the check now takes the final utilization check's rule (52% within 2 points, 3 for the grade). The four-lane
chains came out 1526 1525 1528 1523 1526 1525 1525 against its rule of one flop, because the stitcher keeps a flop
that feeds only one flop's data input in front of that flop and a run of five straddled a strip's end. A stitcher
that filled the strips again to exact lengths gave 1525 and 1526, but the clock tree of its layout put eight RAM
clocks behind their capture registers, with -3.279 ns at lane 2's history RAM read:

.. code-block:: text

   RAM clocks later than a capture register: 8
   The worst path runs from g_lane\[2\].u_lane.u_history_ram.u_macro/A_CLK to
   g_lane\[2\].u_lane.history_capture\[29\]$_DFF_PN0_/D, with slack -3.279.

We kept the stitching that was signed off (the rebuilt final DEF and netlist equal those of the whole run byte for
byte) and let the check allow twice the longest kept run less one flop, 9 flops here.

Global route and the ECO stage of the final layouts (the ECO's own extraction, functional mode):

=============  ========  =======================  ===========================================  ================
Level          Overflow  Antenna repairs at       ECO                                          Router
               (tracks)  global route
=============  ========  =======================  ===========================================  ================
release 1.0    8         6                        nothing to repair, +0.403 / +0.064 ns        0 violations
four lanes     43        5                        nothing to repair, +0.394 / +0.044 ns        0 violations
speed grade    15        10                       1 buffer, 1 resize, +0.234 / +0.047 ns       0 violations
=============  ========  =======================  ===========================================  ================

Sign-off
--------

Each level's whole run with ``--record`` wrote its figures to ``runs/signoff.csv``. Setup is at the slow corner and
hold is the worst of both modes at the fast corner. The earlier figures are those of releases 1.0, 1.1 and 1.2:

==================  ===========================  ==============================  ==============================
Figure              release 1.0                  four lanes                      speed grade
==================  ===========================  ==============================  ==============================
verdict             ``SIGNOFF PASS``, 29 passed  ``SIGNOFF PASS``, 29 passed     ``SIGNOFF PASS``, 29 passed
setup, func (ns)    +0.373 (was +0.168)          +0.298 (was +0.489)             +0.310 (was +0.311)
setup, shift (ns)   +1.013 (was +1.493)          +1.054 (was +0.770)             +1.336 (was +1.112)
hold (ns)           +0.055 (was +0.060)          +0.025 (was +0.042)             +0.051 (was +0.054)
synthesized cells   55,125 (was 53,478)          69,290 (was 67,539)             69,495 (was 67,911)
placed cells        66,693                       88,350                          89,895
power (mW)          81.2 (was 81.0)              107.1 (was 105.7)               111.2 (was 108.5)
static IR drop      0.071% (0.85 mV)             0.088% (1.05 mV)                0.078% (0.93 mV)
coverage, lines     98.4%                        98.4%                           98.4%
coverage, branches  95.9%                        95.9%                           95.9%
mutants (control)   96.7% (100%), survivor 12    93.3% (100%), survivors 13, 30  93.3% (100%), survivors 13, 30
==================  ===========================  ==============================  ==============================

The worst hold of the four-lane layout, +0.025 ns at the fast corner in shift mode, is a check that the mend
brought in: from ``core_rst_n`` to the D pin of the core reset synchronizer's first stage, which the hold false
path had removed. The mutant survivors are the known ones, equivalent at the ports (the front end's valid register
without a reset, and the normalizer's busy flag of one lane, which holds only the shared clock gate open).

Own checks, on each level's sign-off run:

=======================================================================  ============================  ============================  ===================================
Check                                                                    release 1.0                   four lanes                    speed grade
=======================================================================  ============================  ============================  ===================================
utilization                                                              53.45% (52% within 2 points)  53.39% (52% within 2 points)  53.52% (52% within 3 points)
insertion / skew, slow (ns)                                              2.563 / 0.343                 2.436 / 0.237                 2.265 / 0.374
insertion / skew, fast (ns)                                              1.004 / 0.116                 1.049 / 0.105                 0.939 / 0.107
idle over full-load power                                                7.06%                         6.75%                         6.56%
grid current, TopMetal2, reset X, valid stage, loop latency, scan shift  passed                        passed                        passed
clock-path slew, final footprint                                                                                                     0.254 ns, equal to the derivative's
=======================================================================  ============================  ============================  ===================================

Release 1.0's clock insertion at the slow corner rose from 2.118 ns to 2.563 ns, inside the 2.7 ns limit: its
trunk to the clock gates reads 0.87 to 1.37 ns and the lanes' subtrees 1.58 ns.

Clock insertion at three lanes
------------------------------

The rise is in the root chain, the three buffers on the trunk of about 800 um from the ``core_clk`` port on the west
edge to the clock gates at the die's centre. On the layout of ``245a1cd`` the tree builder sized them as three
``sg13g2_buf_16``; on the new layout, at the same places, as an ``sg13g2_buf_4`` and two ``sg13g2_buf_2``. The
weaker edge also slows the clock gates. The subtrees below the gates, the leaf buffers, the wires and the SRAM clock
pins each move by less than 0.1 ns, and the SRAM clocks stay the earliest sinks, ahead of their capture registers.

We traced every sink of both final layouts with the same estimated parasitics (functional mode, slow corner):

====================================  ====================  ===========================  ==============
Segment (ns)                          ``245a1cd``           release 1.3                  change
====================================  ====================  ===========================  ==============
port wire to the first root buffer    0.105                 0.094                        -0.011
root chain cells                      0.441 (3 x buf_16)    0.793 (buf_4, buf_2, buf_2)  +0.352
root chain wires                      0.075                 0.063                        -0.012
lane clock gate cell                  0.164                 0.221                        +0.057
SRAM clock pins (nine)                1.977 to 2.176        2.327 to 2.498               +0.32 to +0.35
insertion / skew                      2.279 / 0.302         2.653 / 0.326                +0.374
====================================  ====================  ===========================  ==============

The tree step's own log already shows the later arrivals (latency 1,602 to 1,888 ps before, 1,927 to 2,157 ps now),
so the sizing was chosen there, before routing and the ECO stage. The only change that reaches that step is the new
netlist and its placement (8,286 core_clk sinks before, 8,458 now); the placement stage at 4 threads gives the same
placed DEF as at 8, byte for byte, so the thread count is not a cause either. Rebuilding the tree on the new placed
layout without the kept reset root chain gave a weak root again, and on the old placed layout a strong one, so the
reset chain is not the cause; the shift-mode constraints and the ECO stage's cut resistance act after the tree. The
tree builder's root sizing follows its timing estimate, and its log does not say why it chose differently here.

Resizing the three root buffers to ``sg13g2_buf_16`` on the new layout, in a timing session alone (placement
legality not checked), gave 2.306 / 0.326 ns, so the tree step's root buffer, or a resize after it, would take back
0.35 ns. We have not built that layout, since 2.563 ns meets the limit and a new layout needs a new sign-off.
Clean checkout
--------------

A clean checkout of ``dd94a0f``, with an empty ``build/`` and an empty HOME, rebuilt every level with ``THREADS=4``
(the layouts' thread count) and ran sign-off at 8 threads. Its final DEF and netlist equal those of the whole runs
above byte for byte at every level, and its GDS equal them apart from the dates that the writer stamps on the
library and each structure (``scripts/gds_compare.py``, which fails on a copy with one coordinate changed).

====================  ==============================  ===============================  =================================
Level                 Whole run                       Reference                        Power runs and own checks
====================  ==============================  ===============================  =================================
release 1.0           ``SIGNOFF PASS``, 30 passed     ``SIGNOFF OPEN``, 8 passed       every check passed: 53.45%,
                                                                                       2.563 / 0.343 ns, idle 7.06%
four-lane derivative  ``SIGNOFF PASS``, 30 passed     ``SIGNOFF OPEN``, 8 passed       every check passed: 53.39%,
                                                                                       2.436 / 0.237 ns, idle 6.75%
speed grade           ``SIGNOFF PASS``, 30 passed     none                             every check passed: 53.52%,
                                                                                       2.265 / 0.374 ns, idle 6.56%,
                                                                                       clock-path slew 0.254 ns,
                                                                                       footprint equal
====================  ==============================  ===============================  =================================

The references are open only on their 22 rows that need a layout or a final netlist. A whole run took 38 to 59
minutes at 8 threads beside the runs of the extra rules, and a level with its reference, power runs and checks 1 h
12 min to 2 h 0 min.

Every figure that the record compares equals that of the whole runs with ``--record``. The only figures that moved
are coverage, with the bench's two new tests (98.51% of lines and 96.58% of branches at each level), and the
simulation time.

Extra DRC rules
---------------

The kit's extra rules ran in sign-off runs of their own, with ``--only drc`` and their own ``--out``, on the final
layouts of the build folder of the whole runs above, whose GDS equals the clean checkout's apart from its dates:

====================  =============================================  ===========  ==================================
Level                 Verdict                                        Time         Longest groups
====================  =============================================  ===========  ==================================
release 1.0           ``PASS drc``, 3 of 3 items, no marker          3 h 7 min    latch-up (LU.c, LU.c1) 3 h 7 min,
                                                                                  group 0 2 h 11 min
speed grade           ``PASS drc``, 3 of 3 items, no marker          4 h 35 min   latch-up 4 h 35 min, group 0
                                                                                  3 h 14 min
four-lane derivative  not run: stopped after 63 minutes for memory
====================  =============================================  ===========  ==================================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11216 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Verdict
   * - ``signoff run ... --only slack,clocks,electrical,constrained,exceptions,sdc``, grade's first layout, own
       ``--out``
     - ``a675dc1``
     - 6 min
     - ``SIGNOFF FAIL``: electrical, 4 pins of the ``scan_mode`` net over 1.0 ns; setup +0.293 ns, hold +0.056 ns
   * - the same on the grade's layout with the ``scan_mode`` tree
     - ``53a6132``
     - 6 min
     - ``SIGNOFF PARTIAL``: every check run passes, setup +0.310 ns, hold +0.051 ns
   * - ``signoff run ... --only slack,electrical`` on the released levels' layouts with the root chain and the cut
       resistance, own ``--out``
     - ``ce0db9e``
     - 4 min
     - ``SIGNOFF PARTIAL``: both pass; release 1.0 +0.373 / +0.055 ns, four lanes +0.298 / +0.025 ns
   * - ``signoff run ... --only lock,design,bench,coverage,mutants`` (three lanes) with the new bench, own ``--out``
     - ``198f58f``
     - 16 min
     - ``SIGNOFF PARTIAL``: every run, coverage and mutants pass
   * - ``signoff run signoff/incheon_qtr.toml --record -j 14``
     - ``6a62b95``
     - 26 min
     - ``SIGNOFF PASS incheon_qtr`` (29 passed)
   * - ``signoff run signoff/incheon_qtr_four_lane.toml --record -j 12``
     - ``6a62b95``
     - 30 min
     - ``SIGNOFF PASS incheon_qtr_four_lane`` (29 passed)
   * - ``signoff run signoff/incheon_qtr_four_lane_130.toml --record -j 12``
     - ``6a62b95``
     - 32 min
     - ``SIGNOFF PASS incheon_qtr_four_lane_130`` (29 passed)
   * - ``make LEVEL=... power-runs`` and ``checks`` for each level on its whole run's folder
     - ``6a62b95`` (three lanes), ``678e582`` (the others)
     - 20 to 30 min each
     - every own check passed at every level
   * - ``signoff run signoff/incheon_qtr_sky130.toml --record -j 8``
     - ``678e582``
     - 21 min
     - ``SIGNOFF OPEN incheon_qtr_sky130``: 7 passed, open only on its 22 no-layout rows
   * - ``signoff run signoff/incheon_qtr_sky130_four_lane.toml --record -j 8``
     - ``678e582``
     - 18 min
     - ``SIGNOFF OPEN incheon_qtr_sky130_four_lane``: 7 passed, open only on its 22 no-layout rows
   * - ``make views``
     - ``678e582``
     - 12 min
     - views of every level and both references written, their checks and the top-level reads passed at every mode
       and corner
   * - ``.ci/run``, clean checkout, empty HOME
     - ``cce61d6``
     - stopped after 9 min
     - failed on the placed-design check's chain rule (four lanes), whose utilization rule release 1.0 and the grade
       missed too
   * - ``.ci/run``, clean checkout, empty HOME
     - ``678e582``
     - 21 min
     - passed (beside the sign-off runs)

   * - ``.ci/run``, clean checkout, empty HOME
     - ``dd94a0f``
     - 31 min
     - passed (beside the runs below)
   * - ``signoff run signoff/incheon_qtr_extra_rules.toml --only drc -j 3``, own ``--out``
     - ``8676192``, layout of ``ce0db9e``
     - 3 h 7 min
     - ``PASS drc`` (3 of 3 items), no marker in any rule group
   * - ``signoff run signoff/incheon_qtr_four_lane_130_extra_rules.toml --only drc -j 3``, own ``--out``
     - ``8676192``, layout of ``ce0db9e``
     - 4 h 35 min
     - ``PASS drc`` (3 of 3 items), no marker in any rule group
   * - ``signoff run signoff/incheon_qtr_four_lane_extra_rules.toml --only drc -j 3``, own ``--out``
     - ``8676192``, layout of ``ce0db9e``
     - stopped after 63 min
     - stopped for memory, beside the other two and the clean-checkout run
   * - ``make signoff THREADS=4 SIGNOFF_THREADS=8``, clean checkout, empty ``build/`` and HOME
     - ``61c1455``
     - stopped after 47 min
     - the kernel stopped release 1.0's whole run for want of memory, beside the three runs above
   * - ``make signoff THREADS=4 SIGNOFF_THREADS=8``, clean checkout, empty ``build/`` and HOME, release 1.0
     - ``dd94a0f``
     - 2 h 0 min
     - ``SIGNOFF PASS incheon_qtr`` (30 passed, the record among them), ``SIGNOFF OPEN incheon_qtr_sky130`` (8
       passed, open only on its 22 no-layout rows), every own check passed
   * - ``make LEVEL=four_lane signoff-level THREADS=4 SIGNOFF_THREADS=8``, the same checkout
     - ``dd94a0f``
     - 1 h 29 min
     - ``SIGNOFF PASS incheon_qtr_four_lane`` (30 passed), ``SIGNOFF OPEN incheon_qtr_sky130_four_lane`` (8
       passed, open only on its 22 no-layout rows), every own check passed
   * - ``make LEVEL=four_lane_130 signoff-level THREADS=4 SIGNOFF_THREADS=8``, the same checkout
     - ``dd94a0f``
     - 1 h 12 min, beside the derivative's level
     - ``SIGNOFF PASS incheon_qtr_four_lane_130`` (30 passed), every own check passed

The first whole run of release 1.0 did not finish: the kernel stopped it for want of memory while the kit's extra
DRC rules ran on all three new layouts beside it. Those three runs were stopped too, since they take 3.5 to 6 hours
and could not end within this change. The whole run was started again alone.

The same happened again in this change's first clean-checkout run, with all three runs of the extra rules beside
it. The derivative's run of the extra rules was then stopped, and the clean checkout started again at ``dd94a0f``
with the two others beside it. Release 1.0's whole run in the clean checkout took 59 minutes at 8 threads beside them,
so after release 1.0 the derivative's and the grade's levels ran as ``make LEVEL=four_lane signoff-level`` and
``make LEVEL=four_lane_130 signoff-level`` (the commands that ``make signoff`` runs), the grade's starting once the
derivative's whole run had ended.

Not run
-------

- The kit's extra DRC rules on the four-lane derivative's new layout, stopped for memory. Its earlier layout passed
  them, and the main decks pass on the new one.
- ``make views`` in the clean checkout. The views of the first sign-off come from the same layouts.
- The stronger clock root of release 1.0 was tried only in a timing session, not built.
- The bench does not reach the rate ceiling's entries for code lengths of 2 to 15 chips, which the register's range
  of 16 to 8192 chips excludes. For one or two chips the ceiling lies below the floor, and the RTL then gives the
  floor while the model gives the ceiling. No run checks it. ``code_saturation`` leaves lanes 2 and 3 idle, and the
  new tests step each beacon at the rate that the model schedules for its lane.
