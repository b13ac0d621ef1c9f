Two-cycle register read and the signed-off layout
================================================

The whole sign-off of the frozen outline (``signoff_whole.rst``) missed setup by 0.425 ns on one register read path.
We changed the RTL for it, rebuilt the layout from synthesis, and needed two more flow fixes before the whole run
passed. Each layout below was built with ``make THREADS=8 final`` and signed off with
``signoff run signoff/incheon_qtr.toml -j 8 --record`` (about 24 minutes).

Register read
-------------

::

    fail setup/func/slow_1p08V_125C: -0.42523 ns (at least 0), u_apb_bridge.core_addr[15]$_DFFE_PN0P_/Q to
         u_regfile.core_rdata[10]$_DFFE_PN0P_/D; 1 of 16842 endpoints miss, by 0.4252 ns in all

The path ran from the bridge's held address through the register decode and a 24-way read multiplexer, whose sources
include every lane's rates from across the die, into the read data register. Weak cells near the end drove 40 to 76 fF
with slews near 1 ns. In commit ``131199d`` the register file registers the decode and the error first, and the
multiplexer has the second cycle to itself. A register access now takes one more ``core_clk`` cycle, writes land on the
same edge as before, and window accesses are unchanged.

The same change had been tried once before and withdrawn, because the bench's disable run then saw two running lanes
busy after the disable. A trace of the lanes' dump requests and the model's state showed the cause in the bench. The
bench waits for the model to be quiet before it reads ``STATUS``, and the model did not count samples still in its
three-stage input pipeline. A sample sent just before the stream stopped ended a period three edges later, so the RTL
was busy with a dump that the model had not seen yet. The model now stays not quiet while its pipeline holds a sample
(``a9273d3``), and the nine runs pass with the new register file.

Clock tree
----------

With the new netlist the clock tree stage stopped on its own check (``RAM clocks later than a capture register: 6``).
Each RAM's read clock arrived 3 to 13 ps after the earliest of its capture registers. Before repair, such a pin now
moves to its leaf buffer's input net when that net has room under the fanout limit (``85dad9d``). All six pins then
arrive 0.12 to 0.13 ns before their capture registers at the slow corner.

Capacitance
-----------

The first whole run of the new layout (``546f055``) met setup (+0.478 ns) and every other check but one:

::

    SIGNOFF FAIL incheon_qtr (not signed off): 27 passed; failed: slack, electrical
    FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap2097/X 308.6 fF (at most 300)
    FAIL  slack        39 of 40 items passed
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

``max_cap2097`` is an ``sg13g2_buf_1`` that the flow's repair had placed on a 1.2 mm net from the register file to
lane 1. Sign-off extracts 12% more capacitance at the slow corner than the flow estimates, and the routed net carries
more than global routing had estimated. A 15% repair margin after global routing (``12dd6c6``) left the buffer as it
was, and a slow-corner session with the same capacitance factor read 330 fF on it. A 30% margin (``f65c1d7``) repaired
it, and the session found no capacitance or slew violation. The margin is set in the global route hook, so placement
is unchanged. The stale pending row for setup was removed (``98a5d54``).

Signed-off run
--------------

The layout of commit ``98a5d54`` passed:

::

    SIGNOFF PASS incheon_qtr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  =================  =================  =================
Figure                                 ``adb954b``        ``546f055``        ``98a5d54``
=====================================  =================  =================  =================
verdict                                FAIL               FAIL               PASS
setup slack, func, slow                -0.425 ns          +0.478 ns          +0.379 ns
setup slack, shift, slow               +0.959 ns                             +1.093 ns
hold slack, fast                       +0.059 ns          +0.061 ns          +0.068 ns
capacitance, slow                      passed             308.6 fF (300)     passed
gate-level runs                        12 of 18           18 of 18           18 of 18
synthesized cells                      53,427             53,478             53,478
placed cells, area                     1,047,696 um2      1,052,400 um2      1,052,675 um2
utilization                            52.0 %                                52.16 %
power, workload                        78.1 mW            80.6 mW            80.6 mW
static IR drop                         0.063 %                               0.083 % (0.99 mV)
clock latency, skew (sign-off's)       2.31 ns, 0.13 ns                      1.81 ns, 0.11 ns
coverage, lines and branches           99.6 %, 97.8 %                        99.8 %, 98.5 %
mutants, all and control               96.7 %, 90 %                          96.7 %, 100 %
DRC markers, router violations         0, 0               0, 0               0, 0
=====================================  =================  =================  =================

An empty cell is a figure that we did not take from that run.

The one surviving mutant (``u_frontend.input_valid is never reset``) is listed, not fixed. The register is loaded from
``smp_valid`` at every edge, and the resets need running clocks, so it holds a defined value one edge into any reset.
After a reset every lane is disabled and no sample reaches a lane. By this reasoning, which no proof or test backs, no
input sequence can show the change, and no test was added for it.

A second checkout built the same commits from synthesis on the same eight threads and wrote a final DEF identical to
the signed-off one, byte for byte, and the hand-off views of ``make views`` were made from it.

The sky130 reference had its whole run at ``98a5d54`` too (``signoff run signoff/incheon_qtr_sky130.toml -j 6
--record``): lock, design, size, bench, coverage, mutants and the goals pass, and its verdict is open only on the
pending rows of checks that need a layout or a final netlist, which the reference does not have.

Not run in these records: the kit's extra DRC rules (left out of the configuration for a design of this size) and
density, which chip integration fills.
