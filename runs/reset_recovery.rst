Reset recovery: a chain of 60 buffers
=====================================

The trial placement on the 2250 x 1500 die ended at WNS -0.139 ns, on recovery from the core reset synchronizer's
third stage::

    Startpoint: u_core_reset.g_third_stage.u_stage3
    Endpoint: g_lane[2].u_lane.arrival_sum[7]$_DFF_PN0_ (recovery check against rising-edge clock core_clk)
     0.198    0.528 ^ u_core_reset.u_bypass_reset/X (sg13g2_mux2_2)
     0.136    0.663 ^ load_slew5707/X (sg13g2_buf_8)
     ...                          (about 60 load_slew and rebuffer cells in series)

The buffers that placement repair put on the 8,119 reset pins belong to no lane group, so the placer held them out
of the lane regions and lined them up along the central cross; each one then fed the next. The same held for the
clock tree (see the clock tree record).

Fix: the lane regions are dropped after global placement, once they have set each lane in its quadrant. Repair then
builds the reset net as a tree of 1,421 buffers, 19 levels deep at placement and 30 after the tree's repair, fanout
at most 8.

==========================  ============  ===========================
Placement                   setup WNS     reset recovery slack
==========================  ============  ===========================
regions kept                -0.139 ns     -0.139 ns
regions dropped             +0.952 ns     +2.20 ns
==========================  ============  ===========================

The repair-built tree then grew to 30 levels after the clock tree's repair (8.6 ns from the port), and once shift
mode bounded the reset port by 8.5 ns, recovery there missed by 0.10 ns on 13 pins (sign-off trial). The core reset
and the scan enable now get trees built by location right after global placement (buffer_tree.tcl): eight loads to
a buffer, sg13g2_buf_2 at the leaves up to sg13g2_buf_16 at the top, and every buffer and net below the root kept
(dont_touch), because placement repair otherwise rebuilt the 4-level reset tree into 24 levels. Only the root net,
from the synchronizer's multiplexer at the west edge to the two top buffers, is left to repair, which adds about 13
repeaters over its 1.3 mm.

=====================  ======================  ======================  ==================================
reset tree             buffers, levels         recovery slack (func)   shift recovery from core_rst_n
=====================  ======================  ======================  ==================================
repair (regions)       chain of 60             -0.139 ns (placement)   not run
repair                 1,504, 30               +1.32 ns (sign-off)     -0.10 ns (sign-off trial)
built by location      1,185, 19               +3.37 ns (after tree)   met (sign-off trial)
=====================  ======================  ======================  ==================================

The scan enable tree stays at 4 levels and 1,298 buffers to the end (it was rebuilt into 19 levels by repair before).
