Front-end valid mutant
======================

The sign-off's mutant runs of both levels keep one survivor, ``rtl/qtr_frontend.sv:21: u_frontend.input_valid is never
reset`` (mutant 12 of the draw). We looked for a test at the ports that catches it and found that none can, so the
valid-stage reset check (``check-reset-valid``) stays the test of this rule and the sign-off's score keeps the survivor.

Why the ports cannot show it
----------------------------

With the reset lost, ``input_valid`` follows ``smp_valid`` through a core reset, because the shared clock gate is open
while the core is in reset. After the reset every lane is disabled and the loop unit and normalizer are idle, so the
gate closes one edge after the release and ``input_valid`` keeps the last sample's valid bit. Nothing clocks the front
end again until a ``LANE_EN`` write opens the gate. The stale bit then moves one stage per edge and reaches each
enabled lane's arrival register at the third edge after the write.

The edge after the write also starts the lane, and the code oscillator's start sequence reads three code words in the
next five edges before it raises ``ready``. A lane steps its oscillators and accumulates only when ``ready`` is high, so
the stale sample is dropped. Its data is zero as well, since ``input_data`` keeps its reset. A lane enabled later finds
the pipeline already flushed by the first enable. No output can therefore differ in any cycle, whatever the inputs, and
the mutant is equivalent at the ports. The sign-off's proof did not decide this within its time, so it counts the
mutant as a survivor.

What was run
------------

- The bench at ``8ad37ef`` with the change applied as the mutant makes it (a plain flop loaded from ``smp_valid`` at every
  edge): all ten runs end in ``BENCH PASS``, including ``test=reset_core`` and ``test=reset_both``, whose resets fall
  while samples stream and whose restarts write ``LANE_EN`` with the stale bit in place.
- ``check-reset-valid`` fails on the same rule broken in the RTL (``tests/cases/reset_valid_input.patch``) and passes on
  the RTL and on the final netlist (release record).

What cannot be done
-------------------

- The design's bench may not reach inside the design (``bench/inside``).
- An extra bench may, but the mutant runs build every bench against a flat model of the mutated RTL that keeps no
  internal names, so a bench that names ``u_frontend`` does not build there and the mutants check could not run.

The earlier record of the first full pass said that no sample reaches a lane after a reset. That was wrong in detail:
the stale bit does reach the arrival registers, and it is the code start sequence that drops it.
