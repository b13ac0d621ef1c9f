Clock tree: 28 levels and 1.0 ns of skew
========================================

The first tree on the 2250 x 1500 die (placement of the hand-over, lane regions in place, gates placed at the centre
but not fixed, CTS_BUF_DISTANCE 100, no skew bound) gave::

    [INFO CTS-0017]     Max level of the clock tree: 30.
    [INFO CTS-0901]  Latency 1892.6 - 2803.5 ps, skew 910.8 ps, largest slew at a register 406.8 ps, wire 349832 um
    [WARNING CTS-0916] -distance_between_buffers is taken as 151.2 um. Less would only make the tree deep.

Reading the sinks per gate and tracing the worst ones back to the port showed three causes:

- The tree builder moved the five clock gates from the core centre to the middle of their own registers (lane 0 gate
  to 657,782, queue gate to 1992,662), so the trunks started apart and the queue gate's clock pin came at 1.84 ns.
- The lane regions keep every cell outside their group out of the quadrants. The tree's buffers were legalized into
  the 67 um central cross: a lane trunk ran along y = 782.5 for 1,000 um, leaf buffers sat up to 450 um from their
  registers (slew 0.31 to 0.41 ns) and the wire came to 350 mm.
- Without a skew bound the builder delayed the lanes' capture registers by 0.6 ns against their RAM clocks (useful
  skew on the two-port read path), which is most of the 0.9 ns skew.

Fixes: the gates are FIRM on a legal row at the centre (clock_gates.tcl), the lane regions are dropped after global
placement (global_place.tcl), the tree is built with -max_skew 0.3, and the trunk buffers may stand 300 um apart.

=============================  ==============  ==============  ===============  ==============
Trial (placement 0.75)         levels          latency (ns)    skew, CTS (ns)   wire (mm)
=============================  ==============  ==============  ===============  ==============
stock settings                 30              1.89 - 2.80     0.91             350
-max_skew 0.3                  29              1.86 - 2.65     0.79             351
and gates fixed                28              1.79 - 2.49     0.70             341
and regions dropped            28              1.90 - 2.14     0.24             178
and 300 um buffer distance     18              1.53 - 1.82     0.29             177
=============================  ==============  ==============  ===============  ==============

With the repair after the tree, all sinks (registers and the nine RAM clock pins, derates included) read 1.46 to 1.91
ns at the slow corner (0.46 ns) and 0.66 to 0.90 ns at the fast corner (0.24 ns). Every RAM clock pin comes before
its capture registers (history RAM clocks 1.61 ns, capture registers 1.88 to 1.90 ns).

At placement density 0.6 (see the congestion record) the same settings give 1.84 to 2.27 ns at the slow corner,
0.44 ns of skew, and 0.84 to 1.04 ns at the fast corner. The tree stays at 18 levels: 8 inverters from the west port
to the gates over 1,100 um and about 10 below each gate.

The wider lane cross (see the congestion record) moved the lanes' registers further into the corners, and the tree
at 300 um rose to 17 levels and 2.12 to 2.62 ns at the slow corner after repair (2.71 ns routed and extracted,
derated, over the limit). Buffers up to 400 um apart cut it to 12 levels:

=========================  =======  ======================  ======================  =============
CTS_BUF_DISTANCE (um)      levels   slow, after repair      fast, after repair      setup WNS
=========================  =======  ======================  ======================  =============
300                        17       2.12 - 2.62 (0.50)      0.92 - 1.16 (0.23)      +0.96
400                        12       1.57 - 2.02 (0.45)      0.72 - 0.93 (0.21)      +1.12
500                        13       1.78 - 2.26 (0.48)      0.80 - 1.01 (0.21)      +1.09
=========================  =======  ======================  ======================  =============

Routed and extracted (flow's rules, nominal RC, derates in), the 400 um tree reads 1.54 to 2.10 ns (skew 0.56) at
the slow corner and 0.68 to 0.89 ns (skew 0.21) at the fast corner. Without the 5 % derates the slow skew is about
0.38 ns. Every RAM clock pin arrives 0.03 to 0.26 ns before its capture registers.
