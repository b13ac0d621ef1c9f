Global route: overflow at the core centre
=========================================

With the regions dropped and the new tree, the first global route (placement density 0.75, adjustments 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above) ended with::

    Metal2          229305         86407           37.68%             0 /  5 / 1005
    Metal3          429509        174588           40.65%             4 /  0 / 236
    Total          2041676        672353           32.93%             6 /  7 / 1429
    [INFO GRT-9011] Tightest area (1123.2, 734.4) (1152.0, 763.2) um: 102% of what detailed routing can fill

Binned by 250 um, the overflow sat in the vertical bar of the central cross (x 1000 to 1250 um, y 500 to 1000 um,
about 900 tracks) and in the two west RAM channels (about 380). The shared units were placed into the 67 um cross at
the placer's target density of 0.75, and all routes between the lanes, the loop unit and the register file cross it.

Trials, each from the same netlist (overflow in tracks over the adjusted capacity, final congestion report):

=========================  ===============================  =========  ====================================
placement density          adjustments M2 / M3 / M4, M5     overflow   tightest area (share of DR capacity)
=========================  ===============================  =========  ====================================
0.75                       0.65 / 0.5 / 0.15                1429       102 %
0.75                       0.5 / 0.4 / 0.15                 89         102 %
0.75                       0.3 flat                         112        104 %
0.65                       0.65 / 0.5 / 0.15                687        97 %
0.6                        0.65 / 0.5 / 0.15                468        97 %
0.6                        0.5 / 0.4 / 0.15                 39         105 %
0.6                        0.4 / 0.3 / 0.15                 16         109 %
0.6, clock NDR none        0.4 / 0.3 / 0.15                 5          110 %
0.6, gates 30 um apart     0.4 / 0.3 / 0.15                 9          109 %
0.5                        0.4 / 0.3 / 0.15                 12         113 %
=========================  ===============================  =========  ====================================

Placement density 0.6 clears the RAM channels and most of the cross; lighter adjustments on Metal2 and Metal3 take
the rest down to 16 tracks on 10 to 15 gcell edges, each of which keeps free tracks (GRT-9010), and no edge is
short of tracks. The remaining spot is one gcell group at the die centre, (1108, 734) to (1152, 763) um, which held
at 109 to 113 % of what detailed routing can fill in every trial, whether the clock gates sat in one row or 30 um
apart and with or without the clock's non-default rule. The hubs of the three large trees (clock, core reset and
scan enable, each about 1,500 buffers built by location) all lie at the die centre, the centroid of their sinks, and
are the likely cause. Lower density (0.5) and lighter adjustments only spread the design and raised the insertion
delay (1.83 to 2.27 ns at 0.6, 2.18 to 2.47 ns at 0.5 from the tree builder).

The flow now holds detailed routing back only while a gcell edge has no free track. Detailed routing of the 0.6
layout ended with no violation in under a minute (DRT-0199, 0 violations; antennas 0 after 5 diodes).

The lane regions then set the width of the cross: each quadrant kept rows for its lane at the block's mean density,
which left a cross 67 um wide. Letting the lanes fill their quadrants more densely widens it (regions.tcl,
lane_density), and total global wire fell by about 10 % (Metal3 demand 185,000 to 164,000 gcell tracks):

======================================  ============  ==========  ======================  ====================
lane density over the mean (cross)      overflow      tightest    tree latency (CTS)      final WNS (ns)
======================================  ============  ==========  ======================  ====================
1.0 (67 um)                             16            109 %       1.93 - 2.16 ns          +0.06
1.25 (196 um)                           20            114 %       1.31 - 1.53 ns          not routed
1.43 (259 um)                           4             110 %       1.86 - 2.12 ns          +0.65, 0 DRC
1.67 (324 um)                           8             110 %       2.02 - 2.32 ns          not routed
1.43 (259 um), placement density 0.7    10            112 %       1.42 - 1.66 ns          not routed
======================================  ============  ==========  ======================  ====================

The flow takes 1.4. Lighter adjustments on that placement (0.3 / 0.3 / 0.1 and 0.25 / 0.2 / 0.05) left 2 and 3
tracks, so the last few edges are where the router stops its rounds once every overfull edge still has a free track
(GRT-9010); they do not follow from the settings.

Open: 4 tracks of overflow over the adjusted capacity remain, each on an edge with free tracks.
