Four-lane clock tree trial
==========================

The design review's finding D1 asks for a routed clock tree on the first four-lane placement before the outline is fixed, measured over every sink and all twelve SRAM clock pins at every corner. It must read at most 2.4 ns of insertion at the slow corner and leave margin on the 0.6 ns skew limit. We ran the derivative's whole layout flow twice on the plan's estimated die of 2,535 x 1,690 um, with the four-lane synthesis (67,547 cells, 1,059,254 um2 of cells beside 800,554 um2 of macros) and the release's hook scripts, and measured each routed layout with our clock tree check on the sign-off's extracted parasitics (``make LEVEL=four_lane check-clock-tree``).

First trial
-----------

The release's density rule sizes the lane regions so that each lane fills its quadrant at 1.4 times the block's mean density. With four lanes each lane is a smaller share of the block, and the rule widened the central cross to 478 um, against 245 um in the release. The tree met the bound, but the lane registers stood in the corners and the register file on the ungated trunk was the latest sink.

Second trial
------------

The derivative's configuration now holds the cross at 250 um (``QTR_CROSS_WIDTH``). The lanes then fill their quadrants at a lower density, and the regions are inclusive, so shared cells may spill into them. The latest sink became a spare flop in the cross, and skew fell by 60 ps at the slow corner. Setup at the ECO stage, on extracted routing, fell from +0.822 to +0.441 ns, because the shared units are packed tighter, and global routing overflowed by 35 tracks against 6 (every edge kept free tracks). We kept the second trial as the derivative's floorplan and fixed the outline from it.

==================================  =================  =================
core_clk, 10,561 sinks, 12 SRAMs    first trial        second trial
==================================  =================  =================
flow files                          ``67f923e``        ``1c26e94``
central cross                       478 um             250 um
slow insertion / skew (ns)          2.367 / 0.403      2.360 / 0.343
typical insertion / skew (ns)       1.466 / 0.223      1.477 / 0.190
fast insertion / skew (ns)          0.979 / 0.141      0.994 / 0.110
latest sink, slow                   register file      spare flop
earliest sink, slow                 lane 3 history     lane 1 history
setup at the ECO stage (ns)         +0.822             +0.441
hold at the ECO stage (ns)          +0.030             +0.039
utilization after routing           52.6%              52.58%
==================================  =================  =================

The earliest sink is an SRAM clock pin in both trials, which is the safe side for the read paths: no RAM clock arrives after its capture registers' clock.

Verdict and open points
-----------------------

- Both trials read under 2.4 ns at the slow corner, and the kept one leaves 0.257 ns of margin on the 0.6 ns skew limit. The margin to 2.4 ns is only 0.04 ns, and 0.34 ns to the specification's 2.7 ns.
- Most of the insertion is the trunk from the west port to the gates at the centre, as the review estimated, but we did not report the trunk and the subtrees apart.
- The outline was not changed between trials, since the first placement already sat at 52% after the tree.
