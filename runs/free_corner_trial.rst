Shared units in the free corner
===============================

The south-east quadrant, where a fourth lane would sit, holds almost no logic, while the central cross carries the
global-route overflow. One trial (commit ``5c39eec``) held the units nearest the east outputs to that quadrant during
global placement: the normalizer with its output queue, and the loop unit's back stage (its named registers from the
back-stage queue to the rate registers, and every loop cell whose outputs drive only cells already in the group).
They went into a strip along the cross, from the centre to the east edge, sized at the lanes' density (7,432 cells,
125,446 um2, 240 um high). Everything else was as in the layout of ``98a5d54``. The trial was judged at global route.

==========================  ===============  ===============
Global route                ``98a5d54``      trial
==========================  ===============  ===============
overflow (tracks)           7                6
wire length (um)            5,734,676        5,935,110
die above 100% of capacity  0.5%             0.9%
tightest gcell              109%             112% (centre)
setup WNS (ns)              +1.00            +1.06
antenna violations          5                9
==========================  ===============  ===============

Overflow fell by one track, but the wire length rose 3.5% and the crowded area nearly doubled, so the trial was not
adopted (reverted in the next commit). The normalizer takes the sliding sums from the loop unit's front stage at the
centre, and the back stage writes its rates into all three lanes, so both ends of their busiest nets stay at the
centre wherever the units stand. The east outputs are only 64 registered wires. The run gave the same figures at four
and at eight threads.

Not run: the trial was not routed in detail or signed off.
