# Incheon-QTR

Incheon-QTR is the four-beacon quadrant tracking correlator of a laser terminal's pointing ASIC. It takes four 12-bit quadrant samples per cycle, correlates them in one lane per beacon against that beacon's code and subcarrier, closes each lane's carrier and code loops in a shared loop unit, and sends X and Y angle errors and the beacon power to the mirror controller. This repository holds the block on IHP SG13G2 at 117.5 MHz (slow corner, 1.08 V, 125 C) and the sky130 reference at 80 MHz, which is synthesized only.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the design review is in [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. No layout exists yet: the RTL, the bench and the flow are being brought up.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, slow corner | 8.51 ns | not yet measured | |
| cells | about 32,000 | not yet measured | |
| samples per cycle | at least 1.0 | not yet measured | |
| dump to new rates | at most 24 cycles | not yet measured | |
| period end to angle word | at most 32 cycles | not yet measured | |
| clock insertion / skew | 2.7 ns / 0.6 ns | not yet measured | |
| idle power over full-load power | at most 15% | not yet measured | |
| static IR drop | at most 3% per rail | not yet measured | |

## Building

The build needs the installed sign-off command `signoff`, OpenROAD-flow-scripts, Yosys, OpenROAD, KLayout and Verilator, the IHP SG13G2 and sky130 kits under `$PDK_ROOT`, and the team tools named in [tools/README.rst](tools/README.rst). `build/` holds every result and may be a link to a cache folder.

Test command (what CI runs):

    make ci
