Metal-only ECO with spare cells
===============================

We made a metal-only change to the release layout with two spare inverters, as a demonstration of the procedure
that a fix after tape-out would follow. The change keeps the function, so the sign-off's equivalence, LVS and DRC can
judge the result. That the change is metal-only, with every cell in its place, the base layers, pins and outline
unchanged, is judged by the sign-off's frozen check. Our own check holds the ECO database to the ECO list alone. Its
ECO list (``eco/spare_buffer.eco``) was written by its rule (``make metal-eco-list``):

- the spare group is the unused one nearest the die centre, ``spare_cross_08`` in the central cross
- the load is the nearest input of a combinational cell whose net has one driving cell, two or more loads and
  2.0 ns of setup slack at its driver

The rule chose the load ``u_loop._11519_/A`` on ``u_loop.ip_partial[13]``, 4.56 um from the group. The buffer is
``spare_cross_08_0`` (``sg13g2_inv_1``) followed by ``spare_cross_08_1`` (``sg13g2_inv_4``):

::

    net eco_spare_buffer_inner
    net eco_spare_buffer_out
    move spare_cross_08_0/A spare_cross_08_0_low u_loop.ip_partial\[13\]
    move spare_cross_08_0/Y - eco_spare_buffer_inner
    move spare_cross_08_1/A spare_cross_08_1_low eco_spare_buffer_inner
    move spare_cross_08_1/Y - eco_spare_buffer_out
    move u_loop._11519_/A u_loop.ip_partial\[13\] eco_spare_buffer_out

The base is the layout that the flow files of the release build. ``make final THREADS=4`` rebuilt it in 4 minutes
in our own build folder, and its final DEF, netlist and database equal those of an earlier build of the same flow
files byte for byte. The GDS differs only in its header's time stamp.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Result
   * - ``make metal-eco-list THREADS=4``
     - ``1b7952d``
     - 14 s
     - the committed list, written again by its rule
   * - ``make metal-eco THREADS=4``, first layout (script of ``f8840c2`` but one comment)
     - ``f8840c2``
     - 6 min
     - check of that commit passed, 0 router and 0 antenna violations
   * - ``make signoff-metal-eco``, first layout
     - ``145b011``
     - 31 min
     - ``SIGNOFF FAIL``: goals (2 cells removed, no die area figure)
   * - ``make metal-eco THREADS=4``
     - ``e5886cf``
     - 5 min
     - check of that commit passed, 0 router and 0 antenna violations
   * - ``make signoff-metal-eco``
     - ``e7b8758``
     - 28 min
     - ``SIGNOFF PARTIAL``: the 12 checks run all passed
   * - ``make check-selftest``
     - ``e7b8758``
     - 44 s
     - every check failed its bad inputs, the check of that commit on five
   * - ``make metal-eco THREADS=4``, layout of ``e5886cf`` up to date
     - ``7da08d7``
     - 13 s
     - ECO-list check passed
   * - ECO-list check on the first layout
     - ``7da08d7``
     - 9 s
     - failed, 4 faults
   * - ``make check-selftest``
     - ``7da08d7``
     - 46 s
     - every check failed its bad inputs, the ECO-list check on four, and passed its good one
   * - ``make metal-eco THREADS=8``, on the clean-checkout build of release 1.1
     - ``36eb736``
     - 46 s
     - ECO list check passed; the same summary as below
   * - ``signoff run signoff/incheon_qtr_metal_eco.toml -j 4 --record``, own ``--out``, same build
     - ``5e12d28``
     - 43 min
     - ``SIGNOFF PASS incheon_qtr_metal_eco`` (30 passed), figures written to ``runs/signoff.csv``
   * - ``make signoff-metal-eco-whole THREADS=4``, same build
     - ``ba84a02``
     - 61 min
     - ``SIGNOFF PASS incheon_qtr_metal_eco`` (31 passed, the record check among them), every own check passed
   * - ``make metal-eco THREADS=8``, on the clean-checkout build of release 1.2 (``b4ec26e``)
     - ``b9a99b9``
     - 4 min
     - ECO list check passed; release and ECO final DEF and netlist byte-identical to the build above
   * - ``make signoff-metal-eco-whole THREADS=6``, same build, beside two runs of the extra DRC rules
     - ``b9a99b9``
     - 46 min
     - ``SIGNOFF PASS incheon_qtr_metal_eco`` (31 passed), every own check passed, the same figures as below
   * - ``make views-metal-eco THREADS=6``, same build
     - ``79a4b0e`` (views target; layout and sign-off of ``b9a99b9``)
     - 2 min
     - views written and checked; top-level read within 0.170 ns of sign-off on the unsafe side at every mode and corner
   * - ``signoff run signoff/incheon_qtr_metal_eco_extra_rules.toml --only drc -j 4``, own ``--out``, same build
     - ``b9a99b9``
     - 3 h 49 min
     - ``PASS drc``: the main decks and every extra rule group with no marker

The ECO script itself takes about 20 seconds: extraction, an incremental global route of the three changed nets and a
detailed route of 3 seconds. The flow's finish stage and GDS merge take another 25 seconds, and the ECO-list check
9 seconds. Up to ``e7b8758`` our check also repeated judgments of the sign-off's frozen check, at a cost of 5 minutes
and 3 GB. That part was taken out at ``7da08d7``.

ECO and check
-------------

The script checks every pin against its start net in the list, so a list never lands on another layout. Applied to
the ECO database a second time, it stopped at once:

::

    Error: metal_eco.tcl, 36 metal ECO: new net eco_spare_buffer_inner exists already

Its summary, with the ECO's own timer (sign-off's capacitance factors and derates, func mode):

::

    pins moved 5, nets added 2, nets freed 2 (spare_cross_08_0_low, spare_cross_08_1_low)
    nets rerouted 3 (u_loop.ip_partial\[13\], eco_spare_buffer_inner, eco_spare_buffer_out)
    router violations 0, antenna violations 0
    u_loop._11519_/A setup slack 5.109 ns before, 4.975 ns after; hold slack 0.438 ns before, 0.484 ns after

The ECO-list check (``checks/eco_list.py``, at ``7da08d7``) reads the list and the nets of the release and ECO
DEFs. Every listed pin must stand on its new net, the changed nets must be exactly those the list names and declares,
a removed net may hold no pin that the list does not move, and no cell may be left without any connection:

::

    nets: 3 rewired, 0 rerouted only, 2 added, 0 removed; 5 named in the list
      rewired: spare_cross_08_0_low
      rewired: spare_cross_08_1_low
      rewired: u_loop.ip_partial\[13\]
      added: eco_spare_buffer_inner
      added: eco_spare_buffer_out
    pin moves: 5 in the list
    ECO list: PASS

Freed tie cells
---------------

The first layout removed the two freed tie nets. Its frozen check passed every item, but it counted the two tie
cells as removed, since they had no connection left in the netlist, and our own target of no removed cell failed:

::

    FAIL  goals        6 of 8 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            fail cells_removed: 2 (at most 0)

A freed tie net now keeps its tie cell as driver, with no load and no wire. The GDS is the same as before, and the
netlist again holds both tie cells on their nets. Our check had passed the first layout. Since ``e5886cf`` it also
fails a cell that has lost every connection, and the ECO-list check of ``7da08d7`` reports on the first layout:

::

    FAIL net spare_cross_08_0_low is removed but holds pins that the list does not move
    FAIL net spare_cross_08_1_low is removed but holds pins that the list does not move
    FAIL instance spare_cross_08_0_tie has no connection left
    FAIL instance spare_cross_08_1_tie has no connection left

The die area goal needs the placement check, which the first run left out. The run now takes it and structure too.
A first configuration also listed the routing layers under the frozen table's ``layers``, which holds the layers that
must stay unchanged, so five layer items failed on the ECO's own vias and wires. It now freezes ``TopVia1`` and
``TopMetal1``, the grid's layers above the signal routing.

Sign-off
--------

The second run (``make signoff-metal-eco`` at ``e7b8758``, ``-j 4``) ran the checks that a metal-only change can move,
the ECO's own targets and the checks that those targets read. Each one passed:

::

    PASS  structure    7 of 7 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  bench        14 of 14 items passed, 124 s
    PASS  placement    3 of 3 items passed, 231 s
    PASS  antenna      1 of 1 items passed, 278 s
    PASS  electrical   19 of 19 items passed, 326 s
    PASS  slack        39 of 39 items passed, 327 s
    PASS  frozen       9 of 9 items passed, 331 s
    PASS  lvs          11 of 11 items passed, 1008 s
    PASS  routing      6 of 6 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 1662 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PARTIAL incheon_qtr_metal_eco (not signed off): 12 passed; not run: lock, design, coverage, mutants, ...

The frozen check is the one that judges the change metal-only. It found no change in ports, logic, the clock tree,
placement, base layers, pins, outline, ``TopVia1`` or ``TopMetal1``, and counted 5 nets rerouted: the driver's net,
the two new nets and the two freed tie nets. Equiv proved the ECO netlist equal to the synthesized one, so the
inverter pair keeps the function.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release layout
     - ECO layout
   * - setup slack, func, slow (ns)
     - +0.168
     - +0.168
   * - setup slack, shift, slow (ns)
     - +1.493
     - +1.493
   * - hold slack, func, fast (ns)
     - +0.060
     - +0.060
   * - setup slack at ``u_loop._11519_/A``, ECO timer (ns)
     - +5.109
     - +4.975
   * - wire length (um)
     - 4,586,124
     - 4,586,143
   * - vias
     - 511,526
     - 511,531
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0

The release figures are from the whole sign-off run of the release layout. The slack of the changed path is far
from the worst, so every corner's worst slack is unchanged to the picosecond.

Whole sign-off and own checks
-----------------------------

``make signoff-metal-eco-whole`` runs every check of the sign-off on the ECO layout, then our own checks on it as on
the release layout. The ECO's configuration now holds the release's power analysis, with the same TopMetal1 sources
(``scripts/power_sources.py`` writes the same lines from the ECO's DEF), so power, IR drop and idle power are judged
as they were on the release. The run at ``ba84a02``, on the ECO layout rebuilt from the clean-checkout build of
release 1.1 (``36eb736``), passed; excerpt of its summary::

    PASS  equiv        6 of 6 items passed, 222 s
    PASS  frozen       9 of 9 items passed, 1019 s
    PASS  coverage     3 of 3 items passed, 1235 s
    PASS  slack        39 of 39 items passed, 1355 s
    PASS  lvs          11 of 11 items passed, 1665 s
    PASS  gatesim      20 of 20 items passed, 2269 s
    PASS  rtl          7 of 7 items passed, 2449 s
    PASS  ir           2 of 2 items passed, 2581 s
    PASS  drc          3 of 3 items passed, 2636 s
    PASS  mutants      2 of 2 items passed, 2748 s
            note: survivor 12 (all): rtl/qtr_frontend.sv:21: u_frontend.input_valid is never reset
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS incheon_qtr_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures and those of our checks, beside the release layout's from the whole sign-off of release 1.0:

=====================================  ====================  ====================
Figure                                 Release layout        ECO layout
=====================================  ====================  ====================
setup slack, func, slow                +0.168 ns             +0.168 ns
hold slack, fast                       +0.060 ns             +0.060 ns
power, workload                        81.0 mW               81.0 mW
static IR drop                         0.073%                0.073%
coverage, lines / branches             100% / 99.8%          100% / 99.8%
mutants, all / control                 96.7% / 100%          96.7% / 100%
utilization                            52.63%                52.63%
core_clk insertion / skew, slow        2.118 / 0.377 ns      2.118 / 0.377 ns
core_clk insertion / skew, fast        0.911 / 0.146 ns      0.911 / 0.146 ns
idle power share                       7.13%                 7.13%
grid current, TopMetal2                passed                passed
reset X, valid-stage reset (netlist)   passed                passed, 0 of 6 stages skipped
loop latency at the lanes              passed                passed
scan shift                             eight chains          eight chains, 0 wrong bits
=====================================  ====================  ====================

The scan check compares the chains with the lengths that the flow reported in its global placement step's own log:
the same lines that the placement stage's log holds in the release's checks.

Hand-off views
--------------

``make views-metal-eco`` writes the ECO layout's views as ``make views`` writes the release's, into
``build/ihp/metal_eco/views``: the abstract LEF, the netlist, the GDS, the SPEF of each corner from the ECO's whole
sign-off run (so ``make signoff-metal-eco-whole`` comes first), a Liberty model and resolved constraints for each mode
and corner, each model in a session of its own, and the same top-level read. It reads the ECO variant's database; the
netlist holds the two new nets and the SPEF has them. Run on the build above, its checks gave::

    views func: 222 ports match in LEF and Liberty (1 tied off), LEF 2220 x 1480 um, core_clk clock-to-output at most 4.761 ns slow, 3.023 ns typical, 2.003 ns fast
    top func slow_1p08V_125C: 426 port checks, none more than 0.170 ns above sign-off, 18 more than that below; largest difference -0.255 ns (scan_out[3] hold)
    top func fast_1p32V_m40C: 426 port checks, none more than 0.170 ns above sign-off, 0 more than that below; largest difference -0.075 ns (scan_out[0] hold)

Every line of the check's output equals the release views' on the same build, and the LEF and the six Liberty models
equal the release's, since the two inverters sit on an internal path that no port arc reaches.

Extra DRC rules
---------------

The whole run, like the release's, leaves out the kit's extra DRC rules. They ran on the ECO layout in a run of their
own (``signoff run signoff/incheon_qtr_metal_eco_extra_rules.toml --only drc -j 4``, own ``--out``, on the build
above, beside the extra rules of the speed grade and other runs)::

    PASS  drc          3 of 3 items passed, 13756 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL incheon_qtr_metal_eco_extra_rules (not signed off): 1 passed; not run: lock, design, ...

The verdict is partial only because ``--only drc`` leaves the other checks out, which the whole run passes. Every
result database of the run holds no marker: the main deck's wells, front end and back end (584 to 699 s each), extra
group 0 (9,942 s), groups 1 to 3 (LU.a, LU.d, LU.d1; 1,254 to 1,354 s), the latch-up group LU.c and LU.c1
(13,442 s on one core) and group 5 (778 s).

Not run
-------

- The ECO's router never met the stop on a pin without access point. The script does not yet destroy the wires of
  the nets named in that message and route again.
- The demonstration keeps the function. A fix that changes it also needs the RTL change as a patch in ``eco/`` and
  the equivalence against the netlist synthesized from the patched RTL, which we have not tried.
- The ECO-list check reads the connections and routing statements of the DEFs, not the wires' shapes or the GDS.
  The sign-off's routing, DRC and LVS checks judge those.
