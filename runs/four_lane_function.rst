Four-lane function on the RTL
=============================

The four-lane derivative builds the same RTL with ``QTR_NUM_LANES=4``, and the bench and model take the lane count
from the ID register. We ran the derivative's bench, coverage and mutants, and our own reset and loop latency checks
at both levels. The first bench run passed, but the mutants kept a survivor of lane 3's full-scale flag, and the
valid-stage reset check could not run at either level.

Causes and fixes
----------------

- The valid-stage reset check failed before simulating, at both levels (``rtl/incheon_qtr.sv: no NUM_LANES
  parameter``). Its tap list read the lane count as a number after ``NUM_LANES =``, and that default became the macro
  ``QTR_NUM_LANES`` when the derivative was added. The tap list now takes the value from the design description's
  defines, or else from the file's own ``define``. The check's bench reads the ID register and fails when the taps name
  another lane count, and a self-test (three-lane taps on the four-lane design) shows that it does.
- Mutant 107, ``u_normalizer.unit_load[3]`` stuck at 0 for ``unit_y_full``, survived. Only lane 0 ever saw a
  full-scale spot in the APB run. That run now puts every lane's spot in the upper half and then in the right half,
  so every lane gives words with y and then x at full scale, and the mutant is caught by ``test=apb``.
- The latency run already made every reported lane end its first period at one edge, but nothing checked it. The
  bench now fails unless every lane's first rate load and first angle word come from that one dump edge and both
  latency figures come from that group. It also fails above 24 cycles of loop latency for one lane and 32 cycles of
  angle latency, so a bench run without the goals check still sees those limits. The loop latency probe fails unless
  a coincident group of every lane reaches its rate loads, and a self-test on the workload run, whose largest group
  is two, shows that it does.

The latency run's lines at the derivative (``0eb50e6``)::

    coincident period ends: 4 of 4 lanes at edge 1442, last rates after 56 edges, last word after 24
    loop latency probe: largest coincident group 4 dumps, 4 lanes
    loop latency probe: lane 0 dump at edge 1442, rates at edge 1498, latency 56 (coincident, load 4 of the group)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make LEVEL=four_lane function-bench``
     - ``67f923e``
     - bench 14 of 14 passed
   * - ``make LEVEL=four_lane function``
     - ``67f923e``
     - passed, survivors 13, 29 and 107; mutants took 545 s
   * - ``make LEVEL=four_lane check-reset-x check-reset-valid check-loop-latency``
     - ``67f923e``
     - reset X and loop latency passed, valid-stage reset could not run
   * - ``make LEVEL=four_lane function``
     - ``0eb50e6``
     - passed, survivors 13 and 29; mutants took 856 s beside the release's run
   * - ``make function``
     - ``0eb50e6``
     - passed, survivor 12; mutants took 758 s
   * - ``make check-reset-x check-reset-valid check-loop-latency``, both levels
     - ``0eb50e6``
     - all passed
   * - ``make check-selftest-reset-valid check-selftest-loop-latency``, both levels
     - ``0eb50e6``
     - five bad inputs, each failed as it should

The ten bench runs take 2.5 s together at the derivative and 1.8 s at the release (Verilator's wall times). Building
the bench takes most of the 107 to 134 s of each ``function-bench``. The derivative's mutants ended::

    PASS  mutants      2 of 2 items passed, 856 s
            note: survivor 13 (all): rtl/qtr_frontend.sv:21: u_frontend.input_valid is never reset
            note: survivor 29 (all): rtl/qtr_normalizer.sv:264: u_normalizer.unit_count[3] stuck at 1 in
            'unit_count[lane] != 4'd0', in the logic of u_normalizer.busy

At the derivative, before and after:

====================================  ============================  ============================
Item                                  ``67f923e``                   ``0eb50e6``
====================================  ============================  ============================
bench                                 14 of 14                      14 of 14
mutants, all                          93.333% (28 of 30)            93.333% (28 of 30)
mutants, control                      95% (19 of 20)                100% (20 of 20)
survivors                             13, 29, 107                   13, 29
lanes whose full-scale flags run      lane 0                        every lane
coincident group checked              no                            4 of 4 lanes, bench and probe
``check-reset-valid``                 could not run                 passed, 7 stages
====================================  ============================  ============================

Figures
-------

===============================================  ====================  ====================
Figure (``0eb50e6``)                             release               four lanes
===============================================  ====================  ====================
``bench_loop_latency_cycles``                    23                    23
``bench_coincident_loop_latency_cycles``         45                    56
``bench_angle_latency_cycles``                   22                    24
``bench_samples_per_cycle``                      1                     1
coverage, lines                                  100% (890 of 890)     100% (890 of 890)
coverage, branches                               99.753% (404 of 405)  99.753% (404 of 405)
mutants, all                                     96.667% (29 of 30)    93.333% (28 of 30)
mutants, control                                 100% (20 of 20)       100% (20 of 20)
===============================================  ====================  ====================

The bench figures and coverage at the derivative were the same at ``67f923e``. Both levels keep one mutant proved
equivalent in each draw, and the derivative sets aside mutant 96 (lane 3's ``code_write`` never reset) by the
sign-off's rule for RAM pins.

Survivors
---------

- Mutant 13 at the derivative (12 at the release), ``u_frontend.input_valid`` never reset. It is equivalent at the
  ports for the reason in the front-end valid mutant record, which holds for any lane count, and the valid-stage
  reset check is its test.
- Mutant 29, ``u_normalizer.unit_count[3]`` stuck at 1 in ``u_normalizer.busy``. The flag is then always high. It
  feeds only the shared clock gate's enable, so the gate never closes. That gate clocks the front end, the loop unit
  and the normalizer, whose registers move only samples down the front end while every lane is idle. A lane started
  later drops every sample until its code start sequence ends, and the three-stage front end has refilled with new
  samples by then whether it was clocked or not (the front-end valid mutant record follows these edges). No output
  can differ, and only power rises. All ten bench runs pass with it, and the sign-off's proof gave no answer within
  its 20 s of CPU time.

Coverage
--------

The one branch missed at both levels is the empty ``else`` of ``if (psel && penable)`` in the APB half of the bridge
(``rtl/qtr_apb_bridge.sv``, line 69). It is reached only when a master drops ``apb_psel`` or ``apb_penable`` while
``apb_pready`` is high. ``apb_pready`` rises during the access phase, and an APB3 master keeps both high until the
edge after it, so no transfer that the interface allows can reach it. The bench drives only APB3 transfers.

Open points
-----------

- The angle figure counts from D, the edge at which the dump registers load, as the plan's budget does. The last
  sample of the period enters the input register five edges before D, so at the port the fourth coincident word is
  valid 29 edges after that sample, with 3 of the 32 cycles to spare. With five lanes that would be 31.
- The shared clock gate's enables have no test at the ports. A gate held open, as by mutant 29, shows only in the
  idle-power check, which runs on a layout.
- The probe bounds a rate load that waits behind other dumps only by the worst case of every lane coincident, 56
  edges at the derivative, and checks exact timing only for lone and coincident dumps.

Not run
-------

- The bench on netlists (gatesim), the goals check and the netlist reset checks, since no four-lane netlist or
  layout was built for these runs.
- The sky130 four-lane reference.
- The full ``check-selftest``, which needs a placed layout. Only its reset-valid and loop latency parts ran.
