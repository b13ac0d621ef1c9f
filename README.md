# Incheon-QTR

Incheon-QTR is the quadrant tracking correlator of a laser terminal's pointing ASIC. It takes four 12-bit quadrant samples per cycle, correlates them in one lane per beacon against that beacon's code and subcarrier, closes each lane's carrier and code loops in a shared loop unit, and sends X and Y angle errors and the beacon power to the mirror controller. This repository holds the block on IHP SG13G2 in three levels from the same RTL: three lanes and six SRAMs at 117.5 MHz (slow corner, 1.08 V, 125 C), first released as 1.0, the four-lane derivative with eight SRAMs at 117.5 MHz (release 1.1), and the four-lane speed grade at 130 MHz on the derivative's footprint (release 1.2). Release 1.3 mends the function of the shared RTL and lays out all three again. The three-lane and four-lane levels each have a sky130 reference at 80 MHz, which is synthesized only.

![Routed layout, 2220 x 1480 um](doc/images/incheon_qtr.png)

The picture is the three-lane layout of release 1.3 (`make doc/images/incheon_qtr.png` scales it from `make final`); the derivative's is [doc/images/incheon_qtr_four_lane.png](doc/images/incheon_qtr_four_lane.png) (`make LEVEL=four_lane doc/images/incheon_qtr_four_lane.png`) and the speed grade's [doc/images/incheon_qtr_four_lane_130.png](doc/images/incheon_qtr_four_lane_130.png) (`make LEVEL=four_lane_130 doc/images/incheon_qtr_four_lane_130.png`). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the design review is in [doc/design_review.rst](doc/design_review.rst), the integration notes are in [doc/integration.rst](doc/integration.rst), and the run records are in [runs/](runs/README.rst).

## Release 1.3

Release 1.3 is commit `dd94a0f`, the last that changes a build input; the commits after it change only documents, records and a GDS comparison script. Its RTL and model are those of `6a62b95`, its bench that of `dd94a0f` (two tests for the code loop's limits), and its layouts those that the flow files of `ce0db9e` build. It mends four faults of the shared RTL and one of the shift-mode constraints at every level (specification, sections "Discriminators and loop filters", "Angle word" and "Lane enable and disable"; integration notes, "Resets"):

- the code loop's gains are right shifts into a code integrator with 14 fraction bits, and the specification says how to choose them for a period, so the closed loop is stable at every period that it allows (it lost lock above about 256 samples);
- the closed-loop code rate is bounded to 2^14 and to `min(2^17 - 1, floor(L * 2^19 / 80))`, so no lane stops when its beacon is lost and no period is shorter than 80 samples;
- code lock compares the sum channel's prompt (a ninth window sum, kept in the upper half of history word 6) with its early and late envelopes, and is clear with noise alone;
- a rate write-back that would load at the edge at which its lane stops is discarded;
- shift mode times the removal checks of both reset ports again, against a release no earlier than a rising edge of the reset's own clock.

Every level was laid out again with the same outline, pins, macros and grid. The flow now gives every level the kept reset root chain and the ECO stage's sign-off cut resistance that were the grade's alone, and gives the grade a kept tree under its `scan_mode` port buffer. Record: [runs/release_1_3.rst](runs/release_1_3.rst).

A clean checkout of `dd94a0f` (empty `build/` and HOME, `THREADS=4`, sign-off at 8 threads) ran the commands of `make signoff` for every level (release 1.0 by `make signoff`, then `make LEVEL=four_lane signoff-level` and `make LEVEL=four_lane_130 signoff-level`, the grade's beside the derivative's reference run and checks): `SIGNOFF PASS` at all three levels (30 passed each, the record among them), both references open only on their 22 no-layout rows (8 passed each), and every power run and own check passed, with the same figures (about 4 hours at 8 threads, beside the runs of the extra rules). Its final DEF and netlist equal those of the layouts whose whole runs wrote the figures below, byte for byte, and its GDS equal them apart from the writer's dates (`scripts/gds_compare.py`). Every recorded figure came out the same, so the figures below stand; coverage alone moved, with the new tests.

Closed:
- `SIGNOFF PASS incheon_qtr`, `SIGNOFF PASS incheon_qtr_four_lane` and `SIGNOFF PASS incheon_qtr_four_lane_130` (29 passed each, in whole runs with `--record`, which write the figures rather than compare them, and 30 passed each in the clean checkout, where the record compares them): setup +0.373 / +0.298 / +0.310 ns (func, slow), +1.013 / +1.054 / +1.336 ns (shift, slow), hold +0.055 / +0.025 / +0.051 ns (fast), DRC 0, LVS, static drop 0.071% / 0.088% / 0.078%, power 81.2 / 107.1 / 111.2 mW.
- The references `incheon_qtr_sky130` and `incheon_qtr_sky130_four_lane`: `SIGNOFF OPEN`, open only on their 22 rows that need a layout or a final netlist (7 passed each with `--record`, 8 in the clean checkout with the record compared); lock, design, size, bench, coverage, mutants and the goals pass, and the bench passes on each synthesized netlist.
- Every own check on the three layouts (utilization 53.45% / 53.39% / 53.52% against 52% within 2 points (3 for the grade), insertion and skew at the slow corner 2.563 / 0.343, 2.436 / 0.237 and 2.265 / 0.374 ns, idle power 7.06% / 6.75% / 6.56%, grid current, TopMetal2, the reset simulations on the RTL and the final netlist, the loop latency at the lanes and the scan shift through all eight chains; for the grade also clock-path slew at most 0.254 ns and the final footprint equal to the derivative's), first on the build of the whole runs and again in the clean checkout.
- The kit's extra DRC rules on release 1.0's new layout (`PASS drc`, no marker in any rule group, 3 h 7 min) and on the speed grade's (`PASS drc`, no marker, 4 h 35 min), in sign-off runs of their own.
- The four faults each have a bench test that fails on the RTL of `245a1cd` and passes now (`long_period`, `lost_beacon`, `code_lock`, `stopping_edge`, run as two of the bench's twelve runs), and every earlier run passes with its checks kept, at three and four lanes and at all three periods. Mutants 96.7% / 93.3% / 93.3% (control 100%).
- The code loop's limits are tested (`code_gain_off` and `code_saturation`, in the extremes run): a code gain of 15 or more leaves its path out, both code integrators saturate, and an 18-chip lane holds its rate ceiling of 117,964, each compared with the model and each seen to fail on a changed RTL. Coverage rose to 98.5% of lines and 96.6% of branches; what stays unreached is an APB bridge branch that an APB3 master never produces and the rate ceiling's entries for code lengths below the register's range.
- Shift-mode removal from both reset ports is timed on every level: on the layout of `245a1cd` it was not timed at all (8,218 clear pins), and sign-off now reads at least +1.129 / +0.434 / +0.442 ns at the slow corner and +0.412 / +0.132 / +0.134 ns at the fast corner.
- The cause of release 1.0's higher clock insertion (2.118 ns before, 2.563 ns now, limit 2.7 ns): the tree builder sized the three root buffers between the `core_clk` pin and the clock gates as an `sg13g2_buf_4` and two `sg13g2_buf_2`, where the earlier layout had three `sg13g2_buf_16`, which adds 0.35 ns before the gates; the subtrees below them are unchanged within 0.1 ns.
- The released levels' ECO stage takes sign-off's cut resistance (an open item of release 1.2).
- Hand-off views of every level from `make views` on the new layouts and sign-off runs (every level and both references; the top-level reads at every mode and corner keep each port within the bound of 2% of the core period above sign-off, 0.170 ns at 8.51 ns and 0.154 ns at 7.692 ns). The views are written one corner a session, so that the fast model keeps the fast clock-to-output delays.
- CI (`.ci/run` on a clean checkout, empty HOME) passed on `dd94a0f` (31 min, beside the sign-off runs) and on `0b80513` (20 min), which adds the GDS comparison script; the commits after it change only documents and records.

Open:
- The kit's extra DRC rules were not run on the four-lane derivative's new layout: its run was stopped after an hour when memory ran short beside the two others and the clean checkout, and it takes about 6 hours. Its earlier layout passed them, and the main decks pass on the new one.
- `make views` was not run again in the clean checkout; the views above come from the same layouts and the whole runs with `--record`.
- A stronger clock root for release 1.0 (`sg13g2_buf_16` for the three root buffers, by the tree step's root buffer or a resize after it) would take back about 0.35 ns of insertion in a timing session; it has not been built, since the layout meets the limit and a new layout needs a new sign-off. Why the tree builder chose the weaker root is not known.
- The mutant survivors are the known ones, equivalent at the ports: the front end's valid register without a reset (every level) and a lane's normalizer busy flag stuck high (four lanes).
- The new tests hold each beacon at the rate that the model schedules for its lane, and `code_saturation` leaves lanes 2 and 3 idle. The rate ceiling's entries for code lengths of 2 to 15 chips stay in the RTL, outside the register's range and unreached; for one or two chips the ceiling lies below the floor, and there the RTL gives the floor and the model the ceiling.
- The placed-design check in CI allowed 52.0% of utilization and one flop between core chains. The function fixes add 2.7% of cell area on the fixed outlines (placed 52.2% / 51.9% / 52.5%), and in the four-lane chains a run of five flops that must stay together straddles a strip's end (1,523 to 1,528 flops). The check now takes the final check's 52% within 2 points (3 for the grade) and allows twice the longest kept run less one flop (9). A stitcher that balanced the chains exactly was tried and dropped, because its layout's clock tree put eight RAM clocks behind their capture registers.
- The metal-only ECO's list, scripts and sign-off configurations stay in the tree for the layout that they were made on: they run at commit `245a1cd`, whose release 1.0 layout their list names (`make metal-eco`, `signoff-metal-eco`, `signoff-metal-eco-whole`, `views-metal-eco` and the ECO's extra-rules configuration). They are not part of `make ci` or `make signoff`.
- Carried over: no route again after the router's pin-access stop in the ECO stages, no function-changing spare fix tried, the capacitance scaling written in three scripts, release 1.0's synthesis on the kit's library revision 0.1.4, the models' output setup gap within its bound, and the own checks' testbenches repeating the port list.

## Earlier releases

Releases 1.0 to 1.2 were signed off on the RTL before release 1.3's mends, and their layouts are superseded by release 1.3's. Their sections stand for the commits that they name.

### Release 1.2

Release 1.2 is commit `b4ec26e`, and its figures come from that commit. It adds the speed grade `incheon_qtr_four_lane_130`: the four-lane derivative's frozen RTL, locked bench and model at a 7.692 ns core period (130 MHz), on release 1.1's outline, pins, macros and grid, with constraints that a script derives from the released ones (specification, section "Speed grade at 130 MHz"). It has no sky130 reference. Releases 1.0 and 1.1 are built by the same commands and stay as they were. From a clean checkout of `b4ec26e` with an empty `build/` and an empty HOME, `make signoff` ended in `SIGNOFF PASS incheon_qtr`, `SIGNOFF PASS incheon_qtr_four_lane` and `SIGNOFF PASS incheon_qtr_four_lane_130` (30 checks passed each, the record among them), both references were open only on their 22 rows that need a layout or a final netlist, and every one of the project's own checks passed on all three layouts (2 h 55 min at 8 threads, beside other runs); `make views` then passed for every level, and the grade's layout from that run also passed under the release bars, where no item may stay open (`signoff run signoff/incheon_qtr_four_lane_130.toml --release`, `SIGNOFF PASS incheon_qtr_four_lane_130`, 30 passed, 55 minutes, run at `ce23494`); that run leaves out the kit's extra DRC rules, as it does for every release of over 10,000 cells. Release 1.0's and release 1.1's final DEF and netlist from that run equal those of their release builds, byte for byte, and the grade's equal those of the layout whose whole run wrote its figures (`f6f8909`). The commits after `b4ec26e` change documents, records and the tools' notes, let the two clock checks share one session script (`ce23494`), and add a target for the metal-only ECO's hand-off views and a configuration for the kit's extra DRC rules on that layout, which leave every level's results as they were; run at `ce23494` on the same build, the clock tree check gave the same figures on all three layouts and the clock-path slew check the same on the grade's. Record: [runs/release_1_2.rst](runs/release_1_2.rst).

Closed:
- `SIGNOFF PASS incheon_qtr_four_lane_130` on the layout of the flow files of `73f8641`, first in a whole run with `--record` at `f6f8909` (29 passed, 32 minutes at 8 threads) and again in the clean-checkout run (30 passed, the record among them): setup +0.311 ns (func, slow), +1.112 ns (shift, slow), hold +0.054 ns (fast), every data pin within 1.0 ns at the slow corner, DRC 0, LVS, static drop 0.083%, 108.5 mW, coverage 100% of lines and 99.8% of branches, mutants 93.3% (control 100%).
- Every own check on that layout: utilization 52.55% (at most 55%), insertion and skew 2.348 / 0.343 ns (slow), 1.457 / 0.177 ns (typical), 0.976 / 0.103 ns (fast), each SRAM clock ahead of its capture registers, clock-path slew at most 0.256 ns against 0.5 ns over every clock pin in every mode and corner, the final footprint equal to the derivative's, idle power 6.70%, grid current, TopMetal2 with TM2.bR, the reset simulations, the loop latency at the lanes and the scan shift through all eight chains.
- Budget by unit (review finding S2): every unit meets 7.692 ns from the first placement on; at sign-off the history RAM reads are tightest (+0.311 ns), then the loop unit (+0.367 ns). The loop unit's filter-to-rate paths, which fail by up to 0.329 ns on the derivative at 7.692 ns through an `sg13g2_nand4_1` with a 1.86 ns edge, keep +1.048 ns.
- Reset root (review finding S1): a kept chain of four `sg13g2_buf_16` in place of the derivative's 15 slew buffers; shift-mode slack against 7.6 ns +1.112 ns at the clock gate enables and +2.361 ns at the recovery pins (the derivative: -0.130 ns).
- The kit's extra DRC rules on the grade's layout from the clean checkout of `b4ec26e`, in a sign-off run of their own at `ce23494` (`signoff run signoff/incheon_qtr_four_lane_130_extra_rules.toml --only drc -j 4`): `PASS drc`, every rule group with no marker, 5 h 39 min, of which the latch-up group (LU.c, LU.c1) took 19,975 s on one core ([runs/release_1_2.rst](runs/release_1_2.rst)).
- Port paths keep at least 1.108 ns (review finding S3). Views of the grade from `make views`, whose top-level read keeps every port within 0.141 ns of sign-off on the unsafe side.

Open:
- The derivative's two mutant survivors survive at the grade too (13 and 29, both equivalent at the ports); the bench is locked.
- The released levels' ECO stage still reads the technology LEF's cut resistance, a tenth of sign-off's; only the grade's takes sign-off's.

### Release 1.1

Release 1.1 is commit `36eb736`, and its figures come from that commit. The commits after it, up to release 1.2, change only documents and run records, add a whole sign-off target and the release's power analysis for the metal-only ECO of release 1.0, and add the speed grade; they leave the derivative's layout as it was (the clean-checkout run of release 1.2 rebuilt its final DEF and netlist byte for byte). It adds the four-lane derivative `incheon_qtr_four_lane`: the frozen RTL with `NUM_LANES = 4`, set by a define in its design description, on its own 2,535 x 1,690 um floorplan with eight SRAMs, and its sky130 reference `incheon_qtr_sky130_four_lane`. Release 1.0 is built by the same commands and stays as it was. From a clean checkout of `36eb736` with an empty `build/` and an empty HOME, `make signoff` ended in `SIGNOFF PASS incheon_qtr` and `SIGNOFF PASS incheon_qtr_four_lane` (30 checks passed each), both references were open only on their 22 rows that need a layout or a final netlist, and every one of the project's own checks passed on both layouts (119 minutes at 8 threads). `make views` then passed for both levels, and the derivative's layout also passed under the release bars, where no item may stay open (`signoff run signoff/incheon_qtr_four_lane.toml --release`, `SIGNOFF PASS incheon_qtr_four_lane`, 30 passed, 55 minutes); that run leaves out the kit's extra DRC rules, as it does for every release of over 10,000 cells. Release 1.0's final DEF and netlist from that run equal those of its release build, byte for byte. Record: [runs/release_1_1.rst](runs/release_1_1.rst).

Closed:
- The derivative's layout on the planned four-lane floorplan (history RAMs at the corners, code RAMs one channel inward, lane 3 in the south-east quadrant, the shared units and six clock gates on the central cross), 840 spare cells and the ECO stage, from the flow files of `1c26e94`.
- The clock tree trial before the outline was fixed (review finding D1): 2.360 ns insertion and 0.343 ns skew at the slow corner over every sink and the twelve SRAM clock pins, with the cross held at the release's 250 um ([runs/four_lane_clock_trial.rst](runs/four_lane_clock_trial.rst)). The outline of 2,535 x 1,690 um is a goal of the derivative's locked limits, which now hold it in place of its configuration.
- The derivative's whole sign-off: setup +0.489 ns (func, slow), +0.770 ns (shift, slow), hold +0.042 ns (fast), DRC 0, LVS, routing, antennas, grid, static IR drop (0.085%), power (105.7 mW), clocks, electrical limits, crossings, structure, equivalence, the RTL comparison, gate-level runs, coverage (100% of lines, 99.8% of branches), mutants, the goals and the record.
- Every own check on the derivative's final layout: utilization (52.58%), insertion and skew at every corner, idle power (6.81% with all four lanes disabled), grid current, TopMetal2 with TM2.bR, the four-state reset simulation and the valid-stage reset check on the RTL and the final netlist, the loop latency timed at the lanes (four coincident dumps), and the scan shift through all eight chains (seven of 1,495 flops and one of 88, review finding D2).
- The bench passes every run at four lanes on the RTL and on the synthesized and final netlists; the latency run has all four lanes end a period on one edge (angle latency 24 cycles, coincident loop latency 56) ([runs/four_lane_function.rst](runs/four_lane_function.rst)).
- The four-lane sky130 reference maps with no unresolved instance, passes the early constraint check and the bench on its netlist, and its run is open only on its 22 no-layout rows ([runs/four_lane_reference.rst](runs/four_lane_reference.rst)).
- The kit's extra DRC rules on the derivative's layout, in a sign-off run of their own on the clean-checkout build of `36eb736` (`signoff run signoff/incheon_qtr_four_lane_extra_rules.toml --only drc -j 8`): `PASS drc`, every rule group with no marker, 6 h 1 min, of which the latch-up group (LU.c, LU.c1) took 20,932 s on one core ([runs/release_1_1.rst](runs/release_1_1.rst)).
- Hand-off views of both levels from `make views`, now written on the sign-off run's parasitics; the derivative's top-level read keeps every port within 0.125 ns of sign-off on the unsafe side.

Open (in [signoff/pending](signoff/pending) with its reason, or below):
- The derivative's reference keeps its 22 no-layout rows, as release 1.0's does.
- Two mutants survive at four lanes, both equivalent at the ports: the front end's valid register without a reset (as in release 1.0), and the normalizer's busy flag stuck high, which only holds the shared clock gate open and so changes idle power alone ([runs/four_lane_function.rst](runs/four_lane_function.rst)).
- Clock insertion at the slow corner is 2.360 ns, 0.04 ns under the review's 2.4 ns bound and 0.34 ns under the specification's 2.7 ns.
- The ECO stage's extraction reads the flow database's via resistance, a tenth of the technology LEF's. Its slack has matched the sign-off's within 17 ps on the release, and changing it would rebuild release 1.0's layout.

### Release 1.0

Release 1.0 is commit `e5ac57e`, and its figures come from that commit. Its layout is the one that the flow files of commit `ad5a15f` build, since the commits between them change only the testbench, documents and the figures record, and the commits after `e5ac57e` change only documents and records, add the metal-only ECO, and add the four-lane derivative. The derivative's changes to the top's lane count, the synthesis script and two hook scripts leave release 1.0's results as they were: a clean checkout of `36eb736` rebuilt its final DEF and netlist byte for byte. From a clean checkout of `e5ac57e` with an empty `build/`, `make signoff` ended in `SIGNOFF PASS incheon_qtr` (30 checks passed), the reference's run was open only on the rows that need a layout or a final netlist, and every one of the project's own checks passed. `make views` then wrote and checked the hand-off views. The same layout also passed under the release bars, where no item may stay open (`signoff run signoff/incheon_qtr.toml --release`, `SIGNOFF PASS incheon_qtr`, 30 passed); that run leaves out the kit's extra DRC rules, as it does for every release of over 10,000 cells. Record: [runs/release_1_0.rst](runs/release_1_0.rst), figures in `runs/signoff.csv`.

RTL was frozen at `e6a5b4c` with `NUM_LANES = 3` and the outline fixed at 2,220 x 1,480 um. One RTL change followed, for a sign-off slack report: the register read takes two cycles (`131199d`).

Closed:
- Full-size RTL, reference model and self-checking testbench (ten runs, every angle word checked bit for bit). All runs pass on the RTL at both kits' periods and on the synthesized and final IHP netlists. The bench measures the loop latency itself, from the angle words, and checks `LOOP_LATENCY` against it.
- The IHP flow from synthesis to a routed and merged GDS on the designed floorplan, with scan, the clock tree, the reset and scan-enable trees, 640 spare cells and an ECO stage on the routed database.
- The whole sign-off of the release layout: setup +0.168 ns (func, slow), +1.493 ns (shift, slow), hold +0.060 ns (fast), DRC 0, LVS, routing, antennas, the grid, static IR drop (0.073%), power (81.0 mW), clocks, electrical limits, crossings, structure, equivalence, the RTL comparison, the gate-level runs, coverage (100% of lines, 99.8% of branches), mutants (96.7%, control 100%), the goals and the record (figures within 2% of `runs/signoff.csv`).
- The project's own checks on the same layout: utilization, insertion and skew, idle power, grid current, TopMetal2 with TM2.bR, the four-state reset simulation and the valid-stage reset check on the RTL and the final netlist, the loop latency timed at the lanes, and the scan shift through all eight chains.
- The kit's extra DRC rules on the release layout, in a sign-off run of their own (`signoff run signoff/incheon_qtr_extra_rules.toml --only drc -j 4`): `PASS drc`, every rule group with no marker, 3 h 39 min ([runs/extra_drc_rules.rst](runs/extra_drc_rules.rst)).
- Hand-off views (`make views`): abstract LEF, SPEF for each corner (since release 1.1 the sign-off run's own), a Liberty model for each mode and corner, each written in a session of its own, constraints with every value resolved, and a top-level read that holds every port to sign-off's slack within 0.17 ns on the unsafe side; the sky130 reference's netlist and constraints.
- A metal-only fix with the spare cells (`make metal-eco`): an ECO list of pin moves applied to the release database and checked to change exactly the listed nets, then signed off on its own configuration, whose frozen check judges the cells, their places, the base layers, pins and outline unchanged. Since release 1.1 the ECO layout also passes the whole sign-off and every own check (`make signoff-metal-eco-whole` at `ba84a02`: `SIGNOFF PASS incheon_qtr_metal_eco`, 31 passed, with the release's power analysis; every figure equals the release layout's). After release 1.2 the whole run passed again at `b9a99b9` on the clean-checkout build of `b4ec26e`, and `make views-metal-eco` (`79a4b0e`) now writes and checks the ECO layout's hand-off views, whose check lines equal the release's. The kit's extra DRC rules passed on the ECO layout too, in a run of their own at `b9a99b9` (`signoff run signoff/incheon_qtr_metal_eco_extra_rules.toml --only drc -j 4`: `PASS drc`, every rule group with no marker, 3 h 49 min) ([runs/metal_only_eco.rst](runs/metal_only_eco.rst)).
- The sky130 reference maps with no unresolved instance, passes lock, design, size, bench, coverage, mutants, the goals and the record, and its constraints pass the early check.
- A second mutant had survived in the reference's runs since `98a5d54` without being listed (`u_apb_bridge.busy` not held while a transfer is pending). At the reference's 12.5 ns clock an APB reset never met a transfer that the core half had already taken. `test=reset_apb` now sweeps the APB reset over every core cycle of a held history read and checks the next transfer against the model, and catches that mutant at both periods.

Open (each in [signoff/pending](signoff/pending) with its reason, or below):
- The sky130 reference has no layout by definition, so its layout and final-netlist checks stand as pending rows (22 rows, each with its cause).
- One mutant survives in both levels' runs (`u_frontend.input_valid` never reset). It is equivalent at the ports: the stale valid bit reaches a lane only at the lane's start, while the code oscillator's start sequence holds the lane's step low, and the bench with that change passes all ten runs ([runs/frontend_valid_mutant.rst](runs/frontend_valid_mutant.rst)). The sign-off's proof does not decide it in time, the design's bench may not reach inside the design, and the mutant runs build every bench against a model without internal names, so the sign-off's score cannot count the check that catches it. Our valid-stage reset check fails on that same change (`tests/cases/reset_valid_input.patch`) and passes on the RTL and the final netlist.
- One branch is never reached: the bridge's case of `apb_pready` high outside an access phase, which an APB3 master never produces (coverage 99.8% of branches). A clearing write of `LOOP_LATENCY` in the same cycle as an update is reached, but the ports cannot tell its order, so the bench accepts either legal value.
- The hand-off models still read more output setup slack at a top than sign-off, within the 0.17 ns bound. Part of the earlier gap came from our own extraction for the views (a tenth of the via resistance, 3 to 5% less capacitance on long nets); the views now take the sign-off run's parasitics, and what remains is the model's own (up to 0.088 ns at release 1.0 and 0.125 ns at the derivative, on `scan_out` ports at the slow corner). The resets are not compared at the top, since their bound cannot be put into a Liberty arc ([doc/integration.rst](doc/integration.rst)).
- Neither the ECO stage nor the metal-only ECO has met the router's stop on a pin without access point, and the scripts do not yet route again after it.
- No fix that changes the function has been tried with the spares.
- The scaling of the extracted capacitance for each corner is written out in three scripts (the ECO stage, the views and the metal-only ECO), and the metal-only ECO repeats the ECO stage's summary lines. The ECO stage's copies were not shared, because a change of that script would rebuild the release layout. The own checks' testbenches repeat the block's port list.
- Release 1.0's synthesis reads the PDK's cell library (revision 0.1.4), while its layout, sign-off and views read the flow platform's copy (0.1.3), whose cells are 2 to 3% faster. Synthesis is therefore slightly pessimistic. It is kept so that release 1.0's netlist stays as signed off; the derivative reads 0.1.3 throughout.

## Targets

Release 1.3's figures, from each level's whole sign-off run and own checks at the commits named above.

| Target | Limit | Three lanes | Four-lane derivative | Speed grade |
|---|---|---|---|---|
| core clock, slow corner | 8.51 ns (7.692 ns for the speed grade) | +0.373 ns setup slack (func), +1.013 ns (shift) | +0.298 ns (func), +1.054 ns (shift) | +0.310 ns (func), +1.336 ns (shift) at 7.692 ns |
| hold, every corner | 0 ns | +0.055 ns (fast) | +0.025 ns (fast) | +0.051 ns (fast) |
| cells | about 32,000 planned; corrected to 53,486 with three lanes | 55,125 at synthesis, 66,693 placed with scan, the trees, repair and 640 spares | 69,290 at synthesis, 88,350 placed with scan, the trees, repair and 840 spares | 69,495 at synthesis, 89,895 placed with scan, the trees, repair and 840 spares |
| samples per cycle | at least 1.0 | 1.0 | 1.0 | 1.0 |
| dump to new rates | at most 24 cycles | 23 (45 for the last of three coincident dumps) | 23 (56 for the last of four coincident dumps) | 23 (56 for the last of four coincident dumps) |
| period end to angle word | at most 32 cycles | 22 (three coincident lanes) | 24 (four coincident lanes) | 24 (four coincident lanes) |
| utilization | 52% | 53.45% (2,220 x 1,480 um die) | 53.39% (2,535 x 1,690 um die) | 53.52% (2,535 x 1,690 um die, at most 55%) |
| clock insertion / skew | 2.7 ns / 0.6 ns | 2.563 ns / 0.343 ns (slow), 1.004 ns / 0.116 ns (fast), every sink and the nine SRAM clock pins | 2.436 ns / 0.237 ns (slow), 1.049 ns / 0.105 ns (fast), every sink and the twelve SRAM clock pins | 2.265 ns / 0.374 ns (slow), 0.939 ns / 0.107 ns (fast), every sink and the twelve SRAM clock pins |
| idle over full-load power | at most 15% | 7.06% (5.55 mW against 78.53 mW of standard cells) | 6.75% (7.00 mW against 103.68 mW of standard cells) | 6.56% (7.05 mW against 107.37 mW of standard cells) |
| static IR drop | at most 3% per rail | 0.071% (0.85 mV) | 0.088% (1.05 mV) | 0.078% (0.93 mV) |

## Building

The build needs the installed sign-off command `signoff`, OpenROAD-flow-scripts, Yosys, OpenROAD, KLayout and Verilator, the IHP SG13G2 and sky130 kits under `$PDK_ROOT`, and the team tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds every result and may be a link to a cache folder. A stage is redone when the content of its inputs changes.

Each command builds release 1.0 by default, the four-lane derivative with `LEVEL=four_lane` (for example `make LEVEL=four_lane final`) and the speed grade with `LEVEL=four_lane_130`, in build folders of their own. `make ci`, `make signoff` and `make views` run every level.

| Command | What it does |
|---|---|
| `make ci` | release 1.0: bench, coverage and mutants; IHP synthesis and placement; floorplan and scan check; equivalence of the placed netlist; early sign-off of both its levels; the four-state reset simulation, the valid-stage reset check and the lane latency check on the RTL. The derivative, beside release 1.0: lock, design and bench; IHP and sky130 synthesis; placement; floorplan and scan check; early sign-off of both its levels. Then the speed grade: its constraints compared with what the script writes from the released ones, lock and design, synthesis, placement, the footprint compared with the derivative's (and a moved pin refused), early sign-off |
| `make final` | IHP layout through clock tree, routing, the ECO stage, and the GDS |
| `make signoff` | for each level, the IHP and sky130 whole sign-off runs, the two power runs and the project's own checks (utilization, insertion and skew, idle power, grid current, TopMetal2, reset simulations, lane latency, scan shift; for the speed grade also clock-path slew, SRAM clocks against their capture registers and the final footprint) |
| `make grade-constraints`, `make check-constraints` | write the speed grade's constraints from the released ones, or compare the committed copies with what the script writes |
| `make views` | each level's and its reference's hand-off views for chip integration, from the final layout and the sign-off run |
| `signoff run signoff/incheon_qtr_extra_rules.toml --only drc -j 4` | the kit's extra DRC rules on release 1.0's final layout (3 h 7 min on release 1.3's, most of it in the LU.c group on one core); `signoff/incheon_qtr_four_lane_extra_rules.toml` does the same for the derivative (6 h 1 min), `signoff/incheon_qtr_four_lane_130_extra_rules.toml` for the speed grade, and `signoff/incheon_qtr_metal_eco_extra_rules.toml` for the metal-only ECO's layout (3 h 49 min) |
| `make metal-eco` | the metal-only fix in `eco/spare_buffer.eco` on release 1.0's layout, with its DEF, netlist and GDS in `build/ihp/metal_eco` and the check of its nets against the list; the list names the layout of `245a1cd`, so this and the three targets below run at that commit |
| `make signoff-metal-eco` | the sign-off of that layout on the checks that a metal-only fix can move |
| `make signoff-metal-eco-whole` | the whole sign-off of that layout, then every own check on it (about an hour at 4 threads) |
| `make views-metal-eco` | the hand-off views of that layout, written and checked as `make views` does for the release, after `make signoff-metal-eco-whole` |
| `make check-selftest` | each own check on its bad inputs |

Every result of release 1.0 came from `make signoff` and then `make views` on a clean checkout of `e5ac57e`. The run of the extra DRC rules, the run under the release bars and the metal-only ECO came later, on the same layout. A clean checkout of `fccf3ad` with an empty `build/` and an empty HOME then rebuilt the same final DEF and netlist, byte for byte, and its `make signoff` passed again (`SIGNOFF PASS incheon_qtr`, 30 passed, the reference open only on its pending rows, every own check passed, 50 minutes at 8 threads).

The layouts repeat exactly at a fixed thread count (`THREADS`, 8 by default); release 1.3's were built at `THREADS=4`. `SIGNOFF_THREADS` (by default `THREADS`) sets the sign-off runs' threads, whose figures do not depend on it, and `scripts/gds_compare.py A B` compares two GDS files apart from the dates that the writer stamps on them.

Test command (what CI runs):

    make ci
