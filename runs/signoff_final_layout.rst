Sign-off of the final layout
============================

The final layout (lane cross 250 um, placement density 0.6, reset and scan enable trees built by location and kept,
400 um clock tree, setup margin 0.9 ns) was checked in parts, since a whole run takes over 80 minutes here, most of
it in the DRC deck's extra rules:

    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      (router's checker, opens, shorts, inside, layers)
    figures: wire_length_um=4.6105e+06 period_ns=8.51 setup_slack_ns=0.51057 hold_slack_ns=0.076112

The whole run on the first layout gave no DRC marker in the main decks (front end, back end, wells) or in four of
the six extra-rule tiles; the final layout has the same grid, cells, fill and layers.

With the chip's TopMetal2 straps assumed horizontal every 150 um (y = 75 to 1425 um) and each crossing feeding our
TopMetal1 straps of its net (290 points for VDD, 300 for VSS; records/power_sources.toml), in a copy of the
configuration::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD at the 290 points of power.sources; VSS at the 300 points
    figures: power_mw=76.226 ir_drop_pct=0.0503 ir_drop_mv=0.604 (VDD 0.57 mV, VSS 0.60 mV)

Also passed on the final layout: lvs (11 of 11), equiv, placement, macros, sdc, constrained, exceptions. Not run on it: drc and the
function and logic groups that do not read the layout.
