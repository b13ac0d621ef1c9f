Spare cells and the ECO stage
=============================

The layout of commit ``87624d7`` adds 640 spare cells after global placement and an ECO stage between routing and finish. It was built with ``make final THREADS=4`` from the synthesized netlist of ``98a5d54``, which is unchanged, in under five minutes from placement to GDS. Sign-off ran with ``--only slack,electrical,structure,routing -j 4``, and the clock tree check with that run's parasitics.

::

    PASS  structure    7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=4.5861e+06 period_ns=8.51 setup_slack_ns=0.16787 hold_slack_ns=0.059802
    PASS  drc          3 of 3 items passed, 1132 s

DRC ran on its own (``--only drc``) with the kit's extra rules left out, as the configuration sets. Of our own checks, the floorplan, utilization (52.63%), clock tree, scan chain and shift, and netlist reset checks passed on this layout, as did the equivalence check of the placed netlist and the early sign-off of the placed DEF.

Spare flops
-----------

The first layout tied the spare flops' clock pins low, so the tree never saw them. The sign-off checks above passed on it, but our clock tree check failed:

::

    FAIL shift typ_1p20V_25C: spare_cross_18_9/CLK has no clock
    clock tree: 384 faults

The flops now take ``core_clk`` and become dont_touch in the repair after the tree. A trial on the placed database with the flops on ``core_clk`` and dont_touch set before the tree also built a tree, with 8,286 sinks and no error, so the router's tree builder did not need the later dont_touch. We keep it for a tree builder that stops on a dont_touch sink. The live clocks cost clock buffers and some insertion delay:

=====================================  ==============  ==============
Figure                                 Tied clock      ``87624d7``
=====================================  ==============  ==============
clock buffers (finish report)          2,203           2,616
slow insertion after the tree          1.43 to 1.89    1.52 to 1.98
sign-off setup, func, slow             +0.521 ns       +0.168 ns
sign-off hold, func, fast              +0.080 ns       +0.060 ns
=====================================  ==============  ==============

Our clock tree check on ``87624d7`` reads 2.118 ns of insertion and 0.377 ns of skew for ``core_clk`` at the slow corner (limits 2.7 and 0.6), against 1.97 and 0.19 ns on the layout of ``98a5d54``. We have not separated the spare flops' share of that rise from the rest of the new tree.

ECO
---

The ECO's own timer, with sign-off's capacitance factors and derates, read the routed database at +0.008 ns of setup and +0.055 ns of hold. Setup was under the 0.05 ns margin, so it ran setup repair, which resized two cells of lane 1 (``sg13g2_nand2_1`` to ``_2`` and ``sg13g2_a21oi_1`` to ``_2``). Seven nets were routed again with no router or antenna violation:

::

    figures before: setup 0.008 ns, hold 0.055 ns, slew violations 0, capacitance violations 0
    cells inserted 0, resized 2, removed 0
    cells moved 0, nets rerouted 7
    router violations 0, antenna violations 0
    figures after: setup 0.151 ns, hold 0.055 ns, slew violations 0, capacitance violations 0

Sign-off then read +0.168 ns and +0.060 ns, within 17 ps and 5 ps of the ECO's figures. The same stage run on its own output changed nothing, skipped rerouting and wrote a database identical to its input:

::

    cells inserted 0, resized 0, removed 0
    nothing to repair: placement and routing unchanged, rerouting skipped

An earlier version ran hold repair whatever the slack, and the router padded endpoints that already met the margin: six hold buffers in the first round and one more in the second, with the worst hold slack unchanged. Each repair now runs only while its worst slack is under its margin.

Not checked
-----------

- LVS, antennas, power, IR drop, the gate-level runs, the equivalence of the final netlist and the idle power check were not run on this layout. The 64 ungated spare flops add a little to the idle power.
- The ECO has not yet met the router's stop on a pin without access point, which the ECO notes of the sign-off help describe. It would stop the stage with the router's error.
- No metal-only fix has been made with the spares.
