# Incheon-QTR

Incheon-QTR is the quadrant tracking correlator of a laser terminal's pointing ASIC. It takes four 12-bit quadrant samples per cycle, correlates them in one lane per beacon against that beacon's code and subcarrier, closes each lane's carrier and code loops in a shared loop unit, and sends X and Y angle errors and the beacon power to the mirror controller. This repository holds the block on IHP SG13G2 at 117.5 MHz (slow corner, 1.08 V, 125 C) with three lanes and six SRAMs, and the sky130 reference at 80 MHz, which is synthesized only.

![Routed layout, 2220 x 1480 um](doc/images/incheon_qtr.png)

The picture is the final layout's (`make doc/images/incheon_qtr.png` scales it from `make final`). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the design review is in [doc/design_review.rst](doc/design_review.rst), the integration notes are in [doc/integration.rst](doc/integration.rst), and the run records are in [runs/](runs/README.rst).

## Status

The IHP block is **signed off**: the whole sign-off run of the layout of commit `98a5d54` ends in `SIGNOFF PASS incheon_qtr` (29 checks passed, none open), and every one of the project's own checks passes on that layout. RTL was frozen at `e6a5b4c` with `NUM_LANES = 3` (the lane count nearest the planned 32,000 cells at the first synthesis) and the outline fixed at 2,220 x 1,480 um. One RTL change followed, for a sign-off slack report: the register read takes two cycles (`131199d`). The sky130 reference is synthesized only, and its run is open on the rows that need a layout.

Closed:
- Full-size RTL, reference model and self-checking bench (ten runs, every angle word checked bit for bit). All ten pass on the RTL at both kits' periods and on the synthesized and final IHP netlists of the `98a5d54` layout (bench `60614fe`, whose RTL is the same), and the netlists give the same measured loop latency.
- The IHP flow from synthesis to a routed, filled and merged GDS on the designed floorplan, with scan, the clock tree and the reset and scan-enable trees.
- The whole sign-off of the `98a5d54` layout passed setup (+0.379 ns, slow), hold (+0.068 ns, fast), both modes, DRC (0), LVS, routing, antennas, the grid, static IR drop (0.083%), power, clocks, electrical limits, crossings, structure, equivalence, the RTL comparison, the gate-level runs, coverage (99.8% of lines, 98.5% of branches), mutants (96.7%, control 100%) and the goals. Record: [runs/signoff_pass.rst](runs/signoff_pass.rst), figures in `runs/signoff.csv`.
- The project's own checks on the same layout: utilization, insertion and skew, idle power, grid current, TopMetal2, the four-state reset simulation on the RTL and the final netlist, and the scan shift through all eight chains.
- Hand-off views (`make views`): abstract LEF, SPEF for each corner, a Liberty model for each mode and corner, written one session each, and constraints with every value resolved, checked by `checks/views.py` and by a top-level read that compares each port with sign-off; the sky130 reference's netlist and constraints ([doc/integration.rst](doc/integration.rst)).
- The sky130 reference (commit `98a5d54`) maps with no unresolved instance, passes lock, design, size, bench, coverage, mutants and the goals, and its constraints pass the early check.

Open (each in [signoff/pending](signoff/pending) with its reason, or below):
- The sky130 reference has no layout by definition, so its layout and final-netlist checks stand as pending rows.
- The locked planned size (64,000 cells) is twice the specification's 32,000.
- One mutant survives (`u_frontend.input_valid` never reset). It cannot be seen at the ports. After a core reset the shared clock gate stays shut until a lane is enabled, and the stale sample then reaches the lane two edges after its start, while the lane's start-up code fetch lasts five. The sign-off bench can't check the register from inside, since its design check refuses a bench that reaches into the design and the mutants run on a flat netlist without the register's name.
- Coverage at `60614fe` is 100% of lines and 99.8% of branches. The one branch missed is the bridge's case of `apb_pready` high outside an access phase, which an APB3 master never produces. The limit-case run (`test=extremes`) reaches a clearing write of `LOOP_LATENCY` in the same cycle as a latency update, but the ports can't tell that order from a clear just after the update, so the bench only checks that the read gives one of the two legal values.
- The hand-off models read up to 0.13 ns more output setup slack at a top than sign-off (within the 0.17 ns bound), and the reset ports are not compared, since their bound cannot be put into a Liberty arc ([doc/integration.rst](doc/integration.rst)).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 8.51 ns | +0.379 ns setup slack (func), +1.093 ns (shift) | whole sign-off, `98a5d54` |
| hold, every corner | 0 ns | +0.068 ns (fast) | whole sign-off, `98a5d54` |
| cells | about 32,000 | 53,478 at synthesis (three lanes) | whole sign-off, `98a5d54` |
| samples per cycle | at least 1.0 | 1.0 | bench, `98a5d54` |
| dump to new rates | at most 24 cycles | 23 (45 for the last of three coincident dumps) | bench, measured from the angle words, `60614fe` |
| period end to angle word | at most 32 cycles | 22 (three coincident lanes) | bench, `98a5d54` |
| utilization | 52% | 52.16% (2,220 x 1,480 um die) | whole sign-off and own check, `98a5d54` |
| clock insertion / skew | 2.7 ns / 0.6 ns | 1.97 ns / 0.19 ns (slow), 0.87 ns / 0.08 ns (fast), every sink and the nine SRAM clock pins | own check on the `98a5d54` layout |
| idle over full-load power | at most 15% | 6.55% (5.10 mW against 77.87 mW of standard cells) | own check on the `98a5d54` layout |
| static IR drop | at most 3% per rail | 0.083% (0.99 mV) | whole sign-off, `98a5d54` |

## Building

The build needs the installed sign-off command `signoff`, OpenROAD-flow-scripts, Yosys, OpenROAD, KLayout and Verilator, the IHP SG13G2 and sky130 kits under `$PDK_ROOT`, and the team tools named in [tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` holds every result and may be a link to a cache folder. A stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | bench, coverage and mutants; IHP synthesis and placement; floorplan and scan check; equivalence of the placed netlist; early sign-off of both levels; four-state reset simulation |
| `make final` | IHP layout through clock tree, routing, fill and GDS |
| `make signoff` | both levels' whole sign-off runs, the two power runs and the project's own checks (utilization, insertion and skew, idle power, grid current, TopMetal2, reset simulation, scan shift) |
| `make views` | the block's hand-off views for chip integration, from the final layout |

Test command (what CI runs):

    make ci
