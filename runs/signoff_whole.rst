Whole sign-off of the frozen outline
====================================

The layout of commit ``adb954b`` (RTL of ``e6a5b4c``, die 2,220 x 1,480 um) was built from a clean checkout with
``make THREADS=6 final`` and signed off with ``signoff run signoff/incheon_qtr.toml --record`` (23 minutes on 8
threads). Its figures stood in ``runs/signoff.csv`` until the run of ``signoff_pass.rst`` replaced them.

::

    SIGNOFF FAIL incheon_qtr (not signed off): 27 passed; failed: gatesim, slack
    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.42523 ns (at least 0), u_apb_bridge.core_addr[15]$_DFFE_PN0P_/Q to
             u_regfile.core_rdata[10]$_DFFE_PN0P_/D; 1 of 16842 endpoints miss, by 0.4252 ns in all
    FAIL  gatesim      12 of 18 items passed
        fail synth/test=reset_core: fails from seed1, seed2, seed3, ones: ... code word 6 of lane 0 reads a34dea37
             after a cut write, expected 00000000 or aa24cbd7
    PASS  drc 3 of 3, lvs 11 of 11, routing 6 of 6, antenna, ir, power, clocks, electrical, crossings, rtl, equiv,
          coverage (99.6 % lines, 97.8 % branches), mutants (96.7 %, control 90 %), goals

=====================================  ======================
Figure                                 Value
=====================================  ======================
utilization                            52.0 %
setup slack, func, slow                -0.425 ns
setup slack, shift, slow               +0.959 ns
hold slack, func, fast                 +0.059 ns
clock latency (sign-off's, registers)  2.31 ns slow, 0.95 ns fast
clock skew (sign-off's, registers)     0.13 ns
power, workload                        74.9 mW
static IR drop                         0.063 % (0.76 mV)
DRC markers, router violations         0, 0
=====================================  ======================

Gate-level simulation: the three reset runs failed on the synthesized and the final netlist, from every start.
Gate-level runs fill the memories at random, and the bench took a word that it had never written as zero before a
cut write. The bench now writes a known value to the word first (commit ``e4c5ead``). With that change every run
passed on the synthesized netlist (``signoff run --only gatesim``, 9 of 10 items; the tenth needs the final DEF,
which that checkout did not build). The final netlist has not been simulated with it yet.

Setup: one register read path misses by 0.43 ns. The bridge's held address passes the register file's decode and a
read multiplexer of 24 registers, several of them (the lanes' rates in use) across the die, in one cycle; weak
cells at the end drive 40 to 75 fF with slews near 1 ns. The same path read -0.65 ns on the first routed layout and
+0.51 ns on the 2,250 x 1,500 um trial after repair with a 0.9 ns setup margin; the denser frozen outline brought
it back. A read taken over two cycles (the decode registered first) was tried in the RTL, but the bench's disable
run then saw two lanes still busy at one landing point of the disable write, which was not explained in the time
available, so the change was withdrawn and the miss is listed as pending.

The project's own checks on the same layout, with the sign-off run's parasitics and ir files (commit ``e4c5ead``):

====================  ===========================================================================
Check                 Result
====================  ===========================================================================
utilization           52.00 %, target 52 % within 2 points
insertion and skew    core_clk 2.503 ns and 0.288 ns at slow, 1.026 ns and 0.116 ns at fast, over
                      8,196 register clock pins and the nine SRAM clock pins, both modes
idle power            4.17 mW against 75.46 mW of standard cells, 5.5 % (at most 15 %), each run
                      over its steady window, from the sign-off command's power check
grid current          passed
TopMetal2             no shape
reset simulation      no unknown control output after reset, on the RTL and the final netlist
scan shift            eight chains, 1,169 or 1,170 core flops and 88 APB flops, no wrong bit
====================  ===========================================================================

The first idle-power comparison failed to read the reports: its parser expected bare numbers where the sign-off
report gives each figure as a table with its value. The parser and its test cases now read that form.

The sky130 reference (commit ``fcdf1e2``, ``signoff run signoff/incheon_qtr_sky130.toml --record``) passed lock,
design, size, bench, coverage and goals (loop latency 23, angle latency 22, one sample per cycle at 12.5 ns), and
mutants with the bench of ``fcdf1e2``; its pending row for mutants is therefore gone. Gate-level simulation passed
on its synthesized netlist (9 of 10 items; the tenth needs a final netlist, which the reference does not have), and
every check that reads a layout stands as a pending row, since the reference is synthesized only. Its verdict is
open on those rows alone once the mutant row is removed.
