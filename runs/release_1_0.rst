Release 1.0
===========

Release 1.0 is the layout that the flow files of commit ``ad5a15f`` build: the RTL frozen at ``e6a5b4c`` with the
two-cycle register read, 640 spare cells after global placement, and the ECO stage between routing and finish. The
commits after it change only the testbench (one more reset sweep in ``test=reset_apb``), the figures record,
documents and records.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Verdict
   * - ``make signoff``, clean checkout, empty ``build/``
     - ``ad5a15f``
     - 71 min
     - IHP ``SIGNOFF FAIL`` on the record check alone (29 passed), reference failed on the record and open on its
       pending rows, own checks passed
   * - ``signoff run signoff/incheon_qtr.toml --record``
     - ``638a1f5``
     - 39 min
     - ``SIGNOFF PASS incheon_qtr``, figures written
   * - ``signoff run signoff/incheon_qtr_sky130.toml --record``
     - ``ad5a15f``
     - not timed
     - open on its pending rows only, figures written
   * - ``make signoff``, clean checkout, empty ``build/``
     - ``e5ac57e``
     - 52 min
     - ``SIGNOFF PASS incheon_qtr`` (30 passed), reference open on its pending rows only, own checks passed
   * - ``make views``, same checkout
     - ``e5ac57e``
     - 83 s
     - views written, their checks and the top-level read passed at every mode and corner
   * - the kit's extra DRC rules, ``--only drc -j 2``, own ``--out``
     - ``ad5a15f``
     - 188 min
     - ``SIGNOFF FAIL``: the extra deck ran past the 180-minute time-out; the main decks found no marker
   * - ``signoff run signoff/incheon_qtr.toml --release -j 4``, own ``--out``, on the build of ``e5ac57e``
     - ``8ad37ef``
     - 43 min
     - ``SIGNOFF PASS incheon_qtr`` (30 passed) under the release bars, where no item may stay open; the kit's
       extra rules are left out of a release of over 10,000 cells
   * - the kit's extra DRC rules, ``--only drc -j 4``, own ``--out``, ``patience = 4``
     - ``8ad37ef``
     - 219 min
     - ``PASS drc`` (3 of 3 items), no marker in any rule group
   * - ``make signoff``, clean checkout, empty ``build/`` and HOME
     - ``fccf3ad``
     - 50 min
     - the same final DEF and netlist, byte for byte; ``SIGNOFF PASS incheon_qtr`` (30 passed), reference open on its
       pending rows only, own checks passed

The first clean-checkout run failed only its record check, because ``runs/signoff.csv`` still held the figures of
the layout of ``98a5d54`` (setup +0.379 ns against +0.168 ns now) and had no row for the new figure
``bench_coincident_loop_latency_cycles``. Every other check of both levels passed or was open on a pending row, and
every own check passed. The two ``--record`` runs read the same layout, copied from that checkout, and the clean
checkout was then run again.

The second clean checkout, at ``e5ac57e``, built the same final DEF and netlist, byte for byte, and a GDS that
differs only in the time stamps of its library and structure headers. Its sign-off ended::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 12 (all): rtl/qtr_frontend.sv:21: u_frontend.input_valid is never reset
    PASS  record       23 of 23 items passed
    SIGNOFF PASS incheon_qtr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same layout then passed a run under the release bars, which allow no open item and count only the design's own
bench for coverage and mutants (``signoff run signoff/incheon_qtr.toml --release -j 4``, from a checkout of
``8ad37ef`` on the build of ``e5ac57e``)::

    PASS  drc          3 of 3 items passed, 2046 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS incheon_qtr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The reference's run ended ``SIGNOFF OPEN incheon_qtr_sky130`` with 8 checks passed (lock, design, size, bench,
coverage, mutants, goals, record) and every open check on its pending row, since the reference has no layout and no
final netlist. Its mutants run now catches the bridge mutant that had survived there (``u_apb_bridge.busy`` at
``rtl/qtr_apb_bridge.sv:149``), by the new APB reset sweep of ``test=reset_apb``.

Figures
-------

=====================================  ====================  ====================
Figure                                 ``98a5d54``           release
=====================================  ====================  ====================
setup slack, func, slow                +0.379 ns             +0.168 ns
setup slack, shift, slow               +1.093 ns             +1.493 ns
hold slack, fast                       +0.068 ns             +0.060 ns
cells placed (fill left out)           63,502                65,511
utilization                            52.16%                52.63%
core_clk insertion / skew, slow        1.97 / 0.19 ns        2.118 / 0.377 ns
core_clk insertion / skew, fast        0.87 / 0.08 ns        0.911 / 0.146 ns
idle power share                       6.55%                 7.13%
power, workload                        80.6 mW               81.0 mW
static IR drop                         0.083%                0.073%
coverage, lines / branches             99.8% / 98.5%         100% / 99.8%
mutants, all / control                 96.7% / 100%          96.7% / 100%
=====================================  ====================  ====================

Setup slack fell by 0.21 ns. The spare flops take ``core_clk`` as leaves of the ungated tree, which rebuilt the
tree with 413 more buffers and moved lane 1's leaves, and the worst path now has 0.22 ns of clock skew against it
(below). With the spare flops' clocks tied, the same flow gave +0.521 ns (run record ``spare_cells_eco.rst``).

Worst paths
-----------

Setup at the slow corner, functional mode (sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``):

=======  =========================================================  ==============================================
Slack    Start                                                      End
=======  =========================================================  ==============================================
+0.168   ``g_lane[1].u_lane.u_carrier_nco.cos_magnitude[2]``          ``g_lane[1].u_lane.prompt_cos[1][19]``
+0.168   ``g_lane[1].u_lane.u_carrier_nco.cos_magnitude[2]``          ``g_lane[1].u_lane.prompt_cos[1][18]``
+0.527   ``g_lane[1].u_lane.arrival_sum[4]``                         ``g_lane[1].u_lane.late_cos[15]``
+0.558   ``g_lane[1].u_lane.u_carrier_nco.cos_magnitude[2]``          ``g_lane[1].u_lane.prompt_cos[1][14]``
+0.594   ``g_lane[1].u_lane.arrival_sum[4]``                         ``g_lane[1].u_lane.early_cos[15]``
=======  =========================================================  ==============================================

All five are lane 1's mixer and accumulators: the carrier table's magnitude or the sum channel times a sample, then
the accumulator's add, about 50 cells deep and 7.2 ns of data path. On the two worst, the capture flop's clock arrives
0.22 ns before the launching flop's (2.024 against 1.808 ns after the edge), of which the common tree gives back
0.13 ns. Recovery paths of the core reset keep +4.67 ns.

Setup at the slow corner, shift mode: the five worst are the core reset port to the five clock gates, bounded by
``set_max_delay`` in shift mode (+1.493 ns to ``u_shared_gate``, +1.643, +1.684 and +1.727 ns to the gates of
lanes 2, 0 and 1, and +2.850 ns to ``u_queue_gate``). The reset reaches each gate's test enable through about 30
cells of the reset tree.

Hold at the fast corner:

=======  ======  ============================================  ==============================================
Slack    Mode    Start                                         End
=======  ======  ============================================  ==============================================
+0.060   func    ``g_lane[2].u_lane.code_address[2]``            ``g_lane[2].u_lane.u_code_ram.u_macro``
+0.063   func    ``g_lane[0].u_lane.code_address[6]``            ``g_lane[0].u_lane.u_code_ram.u_macro``
+0.067   both    ``smp_data[46]``                                ``u_frontend.input_data[46]``
+0.067   both    ``smp_data[15]``                                ``u_frontend.input_data[15]``
+0.068   both    ``smp_data[0]``                                 ``u_frontend.input_data[0]``
=======  ======  ============================================  ==============================================

The code RAMs' address pins need about 0.35 ns of hold at the fast corner, which delay cells after the address
registers provide. The repair aims at a 0.1 ns margin on the flow's own extraction, and sign-off reads 0.06 ns. The
sample inputs are held by the port's minimum input delay against a capture register whose clock arrives 0.87 ns
after the clock port.

SRAM read paths, setup at the slow corner (our clock tree check with sign-off's parasitics): history RAMs of
lanes 0, 1 and 2 +1.183, +1.089 and +1.056 ns; code RAMs +2.617, +2.589 and +2.498 ns.

Next on the tightest path we would remove the skew rather than the logic: the launching NCO magnitude register
and the accumulators of lane 1 sit on different leaf clusters of the gated lane tree, so a delay buffer on the
capture leaf net (``insert_buffer -load_pins`` after the tree, as useful skew) or a placement group that keeps the
NCO table's output registers beside the mixer would recover most of the 0.22 ns. Beyond that, the prompt mixer of
each lane could take a register between the multiply and the add, which costs an RTL change and a cycle of the
dump timing.

Not run
-------

- The kit's extra DRC rules in the release's own runs. Their first run of its own on the release layout
  (``signoff/incheon_qtr_extra_rules.toml``, ``--only drc -j 2``) ran the extra deck over the whole die on one core
  and stopped at the command's 180-minute time-out, with the main decks clean. A later run with ``patience = 4`` and
  ``-j 4`` on the same layout passed (``PASS drc``, 3 h 39 min, no marker in any rule group; record in
  ``extra_drc_rules.rst``).
- Density rules, since chip integration fills the whole die.
- The inside of the SRAM macros, which sign-off compares at their pins (the kit's black boxes).
- The RTL comparison is a full proof except for 828 of 26,503 compare points, which rest on 20,000 random cycles.
- A metal-only fix with the spare cells.
