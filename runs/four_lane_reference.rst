Four-lane sky130 reference
==========================

The four-lane reference ``incheon_qtr_sky130_four_lane`` is the frozen RTL with ``QTR_NUM_LANES = 4``, synthesized for
sky130 at ss, 1.60 V, 100 C and 12.5 ns, with four 1 KB and four 2 KB macros. Like the release's reference it has no
layout. It is held to mapping with no unresolved instance, the early constraint check and the bench on its synthesized
netlist. Every run below was made on 4 threads. Its synthesis now takes the defines of its own design description
rather than the IHP level's (``f70f8dd``). Both descriptions set four lanes, so the netlist did not change.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Verdict
   * - ``make LEVEL=four_lane synth-sky130``
     - ``67f923e``
     - 9 s
     - 50,912 instances, all resolved
   * - ``signoff run signoff/incheon_qtr_sky130_four_lane.toml --early`` on the synthesized netlist
     - ``67f923e``
     - 38 s
     - ``SIGNOFF PARTIAL``: lock, sdc, constrained and exceptions passed
   * - whole run, ``signoff run signoff/incheon_qtr_sky130_four_lane.toml -j 4``
     - ``67f923e``
     - 11 min
     - ``SIGNOFF FAIL``: 7 passed, 23 failed
   * - the same with ``--record``
     - ``ab1eddd``
     - 15 min
     - ``SIGNOFF OPEN`` on its 22 pending rows, 9 figures written
   * - release reference, ``signoff run signoff/incheon_qtr_sky130.toml -j 4``
     - ``9ca2dc3``
     - 14 min
     - ``SIGNOFF OPEN`` on its own 22 pending rows, record passed
   * - whole run of the four-lane reference again, without ``--record``
     - ``f70f8dd``
     - 18 min
     - ``SIGNOFF OPEN`` on its 22 pending rows, 8 passed with record
   * - ``make LEVEL=four_lane views-sky130``
     - ``67f923e``
     - 2 s
     - netlist and resolved constraints written

Pending rows and record
-----------------------

The first whole run failed on the 22 checks that need a layout or a final netlist, and on the record check. The
release reference's pending rows are keyed ``incheon_qtr_sky130``, and a file's name covers only its own variants, so
they do not reach ``incheon_qtr_sky130_four_lane``. We added 22 rows of its own, with the same checks and reasons. The
record check failed because ``runs/signoff.csv`` had no row for the four-lane name::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for incheon_qtr_sky130_four_lane: run once with --record, and commit it

The run with ``--record`` wrote its nine figures, and it ended::

    PASS  size         2 of 2 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  gatesim      10 of 11 items passed
            error final/build: the configuration has no files.odb ... [open: the reference is synthesized only; ...]
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN incheon_qtr_sky130_four_lane (not signed off): 7 passed; open: gatesim, equiv, rtl, structure, ...

The bench passes on the synthesized netlist in all ten runs, from three random starts and from all ones. The eleventh
item of gatesim is the final netlist, which the reference does not have.

With the four-lane rows in the same file, the release reference still ends open on its own rows alone, and its record
check passes. A row under which nothing fails is a failure of its own. We checked this once with a probe row
``incheon_qtr_sky130:size`` and ``--only lock,size``, which failed with ``nothing fails under the pending row``. The
probe row was then removed.

Figures
-------

====================================  ====================  ====================
Figure                                Release reference     Four-lane reference
====================================  ====================  ====================
Lanes, macros                         3, 6                  4, 8
Cells, macros aside                   41,010                50,903
Registers                             8,301                 10,553
Cell area (um2)                       435,903               550,479
Macro area (um2)                      1,425,753             1,901,004
Total area (um2)                      1,861,656             2,451,483
Synthesis's timing estimate           met by 0.12 ns        missed by 1.29 ns
Early check, timed endpoints          16,986                21,585
Early check, exceptions               8 (180 endpoints)     8 (180 endpoints)
Loop latency (cycles)                 23                    23
Angle latency (cycles)                22                    24
Coincident loop latency (cycles)      45                    56
Samples per cycle                     1                     1
Mutants caught                        29 of 30, 20 of 20    28 of 30, 19 of 20
====================================  ====================  ====================

The cell counts and areas are from the synthesis reports of ``67f923e`` (``cells.rpt``). The sign-off's size check
counts 50,884 cells of logic, against 96,000 allowed for the 64,000 planned. The fourth lane adds 9,893 cells, or
24%, and the cell area grows by 26%.

Constraints
-----------

The early check ran the reference's line alone. ``make LEVEL=four_lane early`` also needs the IHP level's placed
DEF. Both clocks, the port budgets and the eight exceptions match objects of the netlist. ``scan_en`` and
``scan_mode`` are held by case analysis, and the two resets are bounded only by their ``set_max_delay``, as in the
release.

The views target wrote ``incheon_qtr_sky130_four_lane.v``, which is the synthesized netlist byte for byte, and
``incheon_qtr_sky130_four_lane_func_ss_100C_1v60.sdc`` (704 lines). Apart from the design name, the constraints are
the release reference's line for line, since nothing in them depends on the lane count. Each exception carries its
reason from the source SDC. There is no clock tree, so no reference pins or mean arrivals are written. We read the
written SDC back in OpenSTA on the view's netlist, and ``check_setup`` reported nothing.

What failed or was not run
--------------------------

- Timing of the reference is not judged, since it has no layout. Synthesis estimates that the loop unit's envelope
  path (``u_loop/scaled[5][0]`` to ``u_loop/envelope_high[2][15]``) misses 12.5 ns by 1.29 ns. This path is the same
  for every lane count. Plain STA on the netlist gives no meaningful figure, because the reset and enable nets are
  left unbuffered for layout (347 ns on the core reset's net alone).
- The mutants check passes but keeps three survivors. Number 13, the front end's valid register without a reset, is
  equivalent at the ports and is the release's survivor too (number 12 there). Numbers 29 and 108 appear only in the
  four-lane draw. Mutant 29 holds bit 3 of lane 3's divider count high in the normalizer's busy logic. The shared
  units' clock gate then never closes, which changes idle power but no port, and the reference has no power check.
  Mutant 108 stops lane 3's full-scale Y flag from loading. The bench's full-scale spot runs on lane 0 only, so no run
  compares a full-scale Y word from lane 3. The testbench was not changed here.
- Equivalence, the final netlist's simulation and every layout check remain on their pending rows.
