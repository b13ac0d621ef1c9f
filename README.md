# Incheon-QTR

Incheon-QTR is the quadrant tracking correlator of a laser terminal's pointing ASIC. It takes four 12-bit quadrant samples per cycle, correlates them in one lane per beacon against that beacon's code and subcarrier, closes each lane's carrier and code loops in a shared loop unit, and sends X and Y angle errors and the beacon power to the mirror controller. This repository holds the block on IHP SG13G2 at 117.5 MHz (slow corner, 1.08 V, 125 C) with three lanes and six SRAMs, and the sky130 reference at 80 MHz, which is synthesized only.

![Routed layout, 2220 x 1480 um](doc/images/incheon_qtr.png)

The picture is the final layout's (`make doc/images/incheon_qtr.png` scales it from `make final`). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the design review is in [doc/design_review.rst](doc/design_review.rst), the integration notes are in [doc/integration.rst](doc/integration.rst), and the run records are in [runs/](runs/README.rst).

## Status

The block is **not signed off**. RTL is frozen at `e6a5b4c` with `NUM_LANES = 3` (the lane count nearest the planned 32,000 cells at the first synthesis) and the outline fixed at 2,220 x 1,480 um.

Closed:
- Full-size RTL, reference model and self-checking bench (nine runs, every angle word checked bit for bit); the bench passes on the RTL at both kits' periods.
- The IHP flow from synthesis to a routed, filled and merged GDS on the designed floorplan, with scan, the clock tree and the reset and scan-enable trees.
- The sky130 reference maps with no unresolved instance, its constraints pass the early check, and the bench passes on its synthesized netlist.

- The whole sign-off run of the frozen outline (commit `adb954b`) passed DRC, LVS, routing, antennas, the grid, static IR drop, power, clocks, electrical limits, crossings, structure, equivalence, the RTL comparison, coverage (99.6% of lines, 97.8% of branches), mutants (96.7%, control 90%) and the goals. The project's own checks all pass on that layout: utilization, insertion and skew, idle power, grid current, TopMetal2, the four-state reset simulation and the scan shift through all eight chains.

Open (each in [signoff/pending](signoff/pending) with its figure, or below):
- Setup at the slow corner misses by 0.425 ns on one register read path of the frozen outline. The planned fix is a two-cycle register read in the register file.
- The gate-level reset runs failed in that sign-off run because the bench took a never-written memory word as zero. The bench now writes the word first (`e4c5ead`) and passes on the synthesized netlist; the final netlist has not been simulated again.
- The block's LEF abstract and Liberty timing model are not built yet.
- The sky130 reference has no layout, so its layout checks stand as pending rows.
- The locked planned size (64,000 cells) is twice the specification's 32,000.

The whole sign-off record is [runs/signoff_whole.rst](runs/signoff_whole.rst), with its figures in `runs/signoff.csv`.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 8.51 ns | -0.425 ns on one register read path (pending) | whole sign-off, `adb954b` |
| hold, fast corner | 0 ns | +0.059 ns | whole sign-off, `adb954b` |
| cells | about 32,000 | 53,486 at synthesis (three lanes) | first synthesis, `eefa648` |
| samples per cycle | at least 1.0 | 1.0 | bench, `adb954b` |
| dump to new rates | at most 24 cycles | 23 | bench (`LOOP_LATENCY`), `adb954b` |
| period end to angle word | at most 32 cycles | 22 (three coincident lanes) | bench, `adb954b` |
| utilization | 52% | 52.0% (2,220 x 1,480 um die) | whole sign-off, `adb954b` |
| clock insertion / skew | 2.7 ns / 0.6 ns | 2.50 ns / 0.29 ns (slow), 1.03 ns / 0.12 ns (fast), every sink and the nine SRAM clock pins | own check, `adb954b` |
| idle over full-load power | at most 15% | 5.5% (4.17 mW against 75.5 mW of standard cells) | own check, `e4c5ead` on the `adb954b` layout |
| static IR drop | at most 3% per rail | 0.063% (0.76 mV) | whole sign-off, `adb954b` |

## Building

The build needs the installed sign-off command `signoff`, OpenROAD-flow-scripts, Yosys, OpenROAD, KLayout and Verilator, the IHP SG13G2 and sky130 kits under `$PDK_ROOT`, and the team tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds every result and may be a link to a cache folder. A stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | bench, coverage and mutants; IHP synthesis and placement; floorplan and scan check; equivalence of the placed netlist; early sign-off of both levels; four-state reset simulation |
| `make final` | IHP layout through clock tree, routing, fill and GDS |
| `make signoff` | both levels' whole sign-off runs, the two power runs and the project's own checks (utilization, insertion and skew, idle power, grid current, TopMetal2, reset simulation, scan shift) |

Test command (what CI runs):

    make ci
