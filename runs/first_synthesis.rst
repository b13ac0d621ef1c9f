First synthesis and lane count
==============================

The whole RTL was synthesized for IHP at the slow corner (1.08 V, 125 C) with no wire-load model, the func constraints at 8.51 ns and every register kept under its RTL name, once for each allowed lane count. The counts and slacks are the synthesis reports' (ideal clocks, wires by fan-out, before any repair).

=========  ======  =========  ==================  ===========
Lanes      Cells   Registers  Area (um2, macros)  Worst slack
=========  ======  =========  ==================  ===========
3          53,486  8,242      1,435,527           -1.04 ns
4          67,760  10,489     1,863,196           -1.38 ns
5          82,526  12,751     2,287,938           -1.48 ns
=========  ======  =========  ==================  ===========

Three lanes come nearest the planned 32,000 cells, so ``NUM_LANES`` is 3. Each lane is about 10,500 cells against the plan's 6,000, the loop unit about 14,000 against 6,000 and the normalizer about 5,300 against 2,000. Most of the excess is in registers: 1,629 flops per lane, 2,371 in the loop unit, and a multiplexer in front of every flop that has an enable, since no IHP flop has one. The ten multipliers of a lane take about 2,700 cells and its twelve accumulators about 1,900.

The worst paths at this stage are the loop unit's envelope (scaled dump word, magnitude, compare, shift and add, about 36 cells deep) and the normalizer's division steps, both about 1 ns short before placement and sizing.
