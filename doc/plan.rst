Incheon-QTR specification
=========================

Incheon-QTR tracks laser beacons on a quadrant detector, one per correlator lane (three in release 1.0, four in the four-lane derivative). Each beacon's pseudorandom code BPSK-modulates an electrical subcarrier on the laser intensity. One correlator lane per beacon wipes the subcarrier and the code off the four quadrant samples, a shared loop unit closes each lane's carrier and code loops, and a normalizer turns the lane's sliding-window sums into X and Y angle errors and a beacon power for the mirror controller.

The block is built on IHP SG13G2 at 117.5 MHz (8.51 ns) at the slow corner (1.08 V, 125 C). A sky130 build of the same RTL at 80 MHz (12.5 ns, ss 1.60 V 100 C) is kept as the synthesized reference. The ports, registers and memory windows are in the interface description (Incheon-QTR interface). This document gives the function, the arithmetic that the reference model follows bit for bit, the cycle budgets, the clocking and reset plan and the floorplan.

Design parameters
-----------------

=================  =========  ===============================================================================
Parameter          Value      Meaning
=================  =========  ===============================================================================
``NUM_LANES``      3 or 4     correlator lanes, 3 to 5 allowed
code length        16..8192   chips per code period, set per lane
code rate          >= 2^14    code NCO step, below 2^17, so 4 to 32 samples per chip
code period        >= 80      samples per code period, which also bounds the rate of a code of 16 to 19 chips
window             64         code periods in each sliding-window sum
queue depth        NUM_LANES  angle words held for the output
=================  =========  ===============================================================================

``NUM_LANES`` was set from the first synthesis, with the IHP slow library, no wire-load model and every register kept: 53,486 cells with three lanes, 67,760 with four and 82,526 with five (run record ``runs/first_synthesis.rst``). Three lanes come nearest the planned 32,000 cells, so the block tracks three beacons.

Planned size
------------

The architecture planned about 34,000 cells for four lanes (6,000 per lane and about 10,000 for the shared units), which the specification gives as about 32,000. With three lanes that plan comes to about 28,000. The first synthesis showed the estimate to be low for every unit, so the planned size is corrected to 53,486 cells with three lanes, the first synthesis's count. Nothing was padded or cut to reach either figure. The table counts the cells of the synthesized netlist of commit ``98a5d54`` by instance name. The RTL change after the freeze changed the total by eight cells.

======================  =======  ============  ===========================================================================
Unit                    Plan     ``98a5d54``   Cause of the difference
======================  =======  ============  ===========================================================================
``qtr_lane`` (each)     6,000    10,450        1,629 flops, each with a hold multiplexer in front, ten multipliers (about 2,700 cells) and twelve accumulators (about 1,900)
``qtr_loop``            6,000    13,068        2,371 flops, among them the per-lane sliding sums (576), integrators and rates, and two iterative dividers
``qtr_normalizer``      2,000    4,658         one X and one Y divider (26-bit remainders) for each lane rather than one shared pipeline, and a queue of NUM_LANES 63-bit words
``qtr_regfile`` and     1,500    2,805         per-lane rate, code length and status registers and the 24-way read multiplexer
``qtr_apb_bridge``
``qtr_frontend``        600      585
top level               none     1,004         reset synchronizers, clock gates and the glue between units
total, three lanes      28,000   53,478        the first synthesis counted 53,486
======================  =======  ============  ===========================================================================

The main cause is the library. No IHP flop has an enable, so every register that holds its value needs a multiplexer in front of it, and every flop carries a reset pin. The second cause is that the architecture counted the per-lane state of the shared units (sliding sums, integrators, rates and dividers) once rather than once per lane.

Data flow
---------

A sample enters on the west edge, is offset-corrected in ``qtr_frontend`` and reaches every lane on a registered 48-bit quadrant bus plus the 14-bit sum channel. Each lane (``qtr_lane``) mixes the quadrants and the sum channel with its carrier NCO, multiplies them by its early, prompt and late code chips and accumulates twelve coherent sums. At the end of each code period the lane copies them into dump registers and raises a dump request.

``qtr_loop`` serves one dump every two cycles. Its front stage reads the dump, forms six envelopes and nine noncoherent terms, updates the lane's sliding-window sums and hands the terms to the lane for its history memory. Its back stage computes the code and carrier discriminators through an iterative divider, runs the lane's two loop filters and writes the new NCO rates back into the lane. ``qtr_normalizer`` divides the sliding sums into X and Y and queues a 64-bit word for the valid/ready output. ``qtr_regfile`` holds the control registers on ``core_clk`` and ``qtr_apb_bridge`` carries APB transfers over from ``apb_pclk``. A register access takes two ``core_clk`` cycles in the register file: the decode is registered first, and the read multiplexer, whose sources include every lane's rates from across the die, has the second cycle to itself.

Arithmetic
----------

All values are two's complement unless called unsigned. ``sat_n(v)`` clamps ``v`` to the signed n-bit range. ``>>>`` is an arithmetic right shift and ``/`` below is always the division ``div(n, d) = sign(n) * floor(|n| * 2^f / d)``, with ``div = 0`` when ``d = 0``.

Front end
~~~~~~~~~

Each 12-bit field of ``smp_data`` is an unsigned ADC code (quadrant A in [11:0], B in [23:12], C in [35:24], D in [47:36]). With the unsigned 12-bit offsets ``off_A`` .. ``off_D``:

- ``q_i = sat_12(raw_i - off_i)``, signed 12 bits.
- ``s = q_A + q_B + q_C + q_D``, signed 14 bits.

Quadrants are numbered counterclockwise from the upper right: A (+x, +y), B (-x, +y), C (-x, -y), D (+x, -y).

Carrier NCO and mixer
~~~~~~~~~~~~~~~~~~~~~

The carrier phase ``theta`` is 32 bits. For sample k, ``idx = theta_k[31:26]``, ``sin = TAB[idx]`` and ``cos = TAB[(idx + 16) mod 64]``, where ``TAB[i] = round(127 * sin(2 * pi * i / 64))``. The first quarter is

``0 12 25 37 49 60 71 81 90 98 106 112 117 122 125 126 127``

for i = 0 to 16, and the rest follows by symmetry (``TAB[32 - i] = TAB[i]``, ``TAB[32 + i] = -TAB[i]``).

- ``mi_i = q_i * cos`` and ``mq_i = -(q_i * sin)`` for each quadrant (20 bits).
- ``mi_s = s * cos`` and ``mq_s = -(s * sin)`` for the sum channel (22 bits).
- ``theta_(k+1) = theta_k + carrier_rate`` modulo 2^32.

Code NCO and replicas
~~~~~~~~~~~~~~~~~~~~~

The code phase ``phi`` is 32 bits: the chip index in [31:19] and the chip fraction in [18:0]. With ``L`` chips per period (``CODE_LENGTH + 1``):

- the prompt chip is ``c = phi_k[31:19]``;
- the early chip is ``c + phi_k[18]``, taken as 0 when it equals L;
- the late chip is ``c - 1 + phi_k[18]``, taken as L - 1 when it is -1.

Chip j is bit ``j mod 32`` of code word ``j / 32``. A chip bit of 0 means +1 and a bit of 1 means -1.

The next phase is ``phi_k + code_rate``, computed in 33 bits. When its chip index is L or more, L * 2^19 is subtracted and sample k is the last of its code period. The code rate is below 2^17, so the phase never steps more than a quarter chip.

Coherent accumulators
~~~~~~~~~~~~~~~~~~~~~

With the prompt, early and late chip values ``p``, ``e`` and ``l`` (+1 or -1), every valid sample adds to twelve 32-bit accumulators, which wrap:

==========  ==================  ==========  ==================
Dump word   Sum                 Dump word   Sum
==========  ==================  ==========  ==================
0 .. 3      ``p * mi_i``        8           ``e * mi_s``
4 .. 7      ``p * mq_i``        9           ``e * mq_s``
            (quadrant A..D)     10          ``l * mi_s``
                                11          ``l * mq_s``
==========  ==================  ==========  ==================

After the last sample of a period the twelve sums, that sample included, are copied into the dump registers and the accumulators start again from zero with the next sample. Software keeps code length and signal level such that the sums do not wrap.

Envelopes and terms
~~~~~~~~~~~~~~~~~~~

The loop unit scales each dump word to 16 bits: ``v = sat_16(dump >>> DUMP_SHIFT)``. The envelope of a pair is computed without multipliers:

``env(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 2) + (min(|a|, |b|) >> 3)``

which is unsigned and below 45,057. With ``ip = v0 + v1 + v2 + v3`` and ``qp = v4 + v5 + v6 + v7`` (18 bits each), the nine terms of a dump are:

====  ============================================  ===========
Term  Value                                         Type
====  ============================================  ===========
0..3  ``env(v_i, v_(i+4))``, quadrants A..D         unsigned 16
4     ``env(v8, v9)``, early                        unsigned 16
5     ``env(v10, v11)``, late                       unsigned 16
6     ``(t0 + t1 + t2 + t3) >> 2``, prompt power    unsigned 16
7     ``sat_16((|ip| - |qp|) >>> 2)``, lock term    signed 16
8     ``(|ip| + |qp|) >> 3``, sum-channel prompt    unsigned 16
====  ============================================  ===========

Discriminators and loop filters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both discriminators use f = 10 and lie in [-1024, 1024]:

- code: ``dk = div(t4 - t5, t4 + t5)``;
- carrier: ``dc = div(sign(ip) * qp, |ip| + |qp|)``, with ``sign(0) = +1``.

A discriminator is taken as 0 while its loop is open (``LOOP_CTRL``). Each lane keeps two 32-bit integrators, cleared when the lane starts. The carrier gains of ``LOOP_GAIN`` are left shifts of the sign-extended discriminator, modulo 2^32:

- ``int_c = int_c + (dc << ki_c)`` and ``carrier_rate = base_c + int_c + (dc << kp_c)``.

The code gains are right shifts. The code integrator counts in units of 2^-14 of the code rate and saturates. With ``g(k) = dk << (14 - k)`` for a gain k of 0 to 14 and ``g(k) = 0`` for 15 or more:

- ``int_k = sat_32(int_k + g(ki_k))`` and ``code_rate = clamp(((base_k << 14) + int_k + g(kp_k)) >>> 14, 2^14, R_max)``.

Each rate uses its integrator as updated by this dump. The code rate's sum is taken over signed values in 34 bits before the shift and the clamp. ``R_max = min(2^17 - 1, floor(L * 2^19 / 80))`` is 104,857, 111,411, 117,964 and 124,518 for 16 to 19 chips and 2^17 - 1 from 20 chips on, so no closed-loop code period is shorter than 80 samples. The floor of 2^14 keeps every lane ending its periods whatever its discriminator does, at most 2^18 samples apart. ``base_c`` and ``base_k`` are the lane's ``CARRIER_RATE`` and ``CODE_RATE`` registers. A positive discriminator raises the rate.

The code discriminator gives about 2048 per chip of code error, so in a period of P samples the proportional path corrects ``P * 2^-(8 + kp_k)`` of the error. For ``2^(m-1) < P <= 2^m``, ``kp_k = m - 7`` corrects between a quarter and a half of it in each period, and ``ki_k = kp_k + 3`` adds an integrator an eighth as strong, which removes a steady rate error. The carrier discriminator gives about 6,400 per cycle of phase error, so the carrier's smallest gains (``kp_c = ki_c = 0``) correct about ``P * 2^-19.4`` of it in a period, under 0.4 up to 2^18 samples, and the loop stays stable at every period that the floor allows.

Sliding-window sums
~~~~~~~~~~~~~~~~~~~

Each lane's history memory keeps the terms of its last 64 dumps in eight 32-bit words a dump, dump n in slot ``n mod 64`` at word address ``8 * slot + j``. Word j holds term j (terms 0 to 6 zero-extended, term 7 sign-extended), and word 6 holds term 8 in its upper half. For dump n the loop unit updates nine 24-bit sums ``S_j = S_j + t_j(n) - t_j(n - 64)``, where ``t_j(n - 64)`` counts as 0 while n < 64, because the memory holds stale data until the window has filled once. The sums and n are cleared when the lane starts.

Angle word
~~~~~~~~~~

With ``den = S0 + S1 + S2 + S3``, ``nx = (S0 + S3) - (S1 + S2)`` and ``ny = (S0 + S1) - (S2 + S3)``, the normalizer forms ``x = div(nx, den)`` and ``y = div(ny, den)`` with f = 11, so both lie in [-2048, 2048]. The word layout is in the interface description. Its flags are:

- window full: n >= 63, so the sums span 64 dumps;
- code lock: ``32 * S8 > 3 * (S4 + S5)``, since the sum channel's prompt is about as strong as early and late together while the code is aligned, and about 0.6 times as strong with noise alone or a misaligned code;
- carrier lock: ``2 * S7 > S6``, with S7 signed;
- dropped: at least one word was dropped since the previous word that entered the queue.

Pipeline and cycle budgets
--------------------------

Cycles are counted in rising edges of ``core_clk``. E is the edge at which the front end's input register takes a sample with ``smp_valid`` high.

======  ==========================================================
Edge    Event
======  ==========================================================
E       input register at the west edge
E+1     offset and saturation
E+2     quadrant bus and sum channel leave the front end
E+3     arrival register in each lane
E+4     mixer products and chips registered, both NCOs step
E+5     accumulators updated; at a period end the dump registers load (D)
======  ==========================================================

Both NCOs step at E+4 with the rates that the lane's rate registers hold after edge E+3.

Dump to new rates
~~~~~~~~~~~~~~~~~

D is the edge at which a lane's dump registers load and its request rises. Without contention:

==========  =====  =============================================
Step        Edge   Note
==========  =====  =============================================
arbitrate   D+1    grant G registered
dump read   D+3    two halves, at G+1 and G+2
envelopes   D+5    three envelope units, one half a cycle
queue       D+6    terms and sums done; back-stage entry written
divide      D+17   entry taken at D+7, quotients at D+17
filter      D+20   three stages
write-back  D+22   a register at each end of the wire
apply       D+23   the lane's rate registers load
==========  =====  =============================================

The loop latency is therefore 23 cycles, within the specification's 24, and the new rates first step the NCOs at D+24. In general, an entry written at edge Q is taken at ``T = max(Q + 1, T_prev + 11)``, where ``T_prev`` is the previous entry's, and its rates load at T + 16. The back-stage queue holds ``NUM_LANES`` entries. When every lane ends its period at one edge, the last of them has its rates at ``D + 23 + 11 * (NUM_LANES - 1)``, which is D+45 with three lanes, D+56 with four and D+67 with five. A code period of at least 80 samples therefore leaves each lane at most one dump in flight, and the queue never overflows. ``LOOP_LATENCY`` reports the count from D to the edge at which the rates load, and a dump whose write-back is discarded counts too.

Dump to angle word
~~~~~~~~~~~~~~~~~~

A lane granted at G has its new sums at G+5 and its word enters the output queue at G+17, so with an empty queue ``ang_valid`` is high with that word after edge D+18. The arbiter grants at most one lane every two cycles. When every lane ends its period at the same edge, lane r in grant order (r = 0 first) gets its grant at D+1+2r and its word at D+18+2r: the last of three words leaves by D+22, and with four or five lanes by D+24 or D+26, within the specification's 32 cycles.

Arbitration
~~~~~~~~~~~

At each edge at which the front stage is free, the arbiter grants the first lane with a dump request, searching round-robin from the lane after the last granted one. After reset the search starts at lane 0. The front stage is free again two edges after a grant. The arbiter serves every pending dump, whether its lane is still enabled or not.

Every stage has a fixed latency and only the arbiter and the back-stage queue can delay a dump. Neither stage ever waits on the output queue.

History memory traffic
~~~~~~~~~~~~~~~~~~~~~~

Each lane prefetches the old terms of its next slot (eight words) into registers during the code period before they are needed, so the sums at G+5 never wait for the memory. After the loop unit hands over the terms of dump n at G+5, the lane writes them to slot ``n mod 64`` on port B in eight cycles, and then reads slot ``(n + 1) mod 64`` on port A in eight more. The read of every slot therefore comes before its next write, and with a code period of at least 80 cycles the prefetch has ended (at about G+26) before the next dump. APB reads of the history window use port A and wait while this update runs, so the two ports never address one word in the same cycle.

Output queue
~~~~~~~~~~~~

The output queue holds ``NUM_LANES`` words and presents its head on ``ang_data`` with ``ang_valid``. A word is taken at an edge with ``ang_valid`` and ``ang_ready`` both high. A word that arrives at an edge at which the queue is full and no word is taken is dropped and counted in ``DROP_COUNT``. The next word that enters the queue carries the dropped flag. Queued words never change.

Lane enable and disable
~~~~~~~~~~~~~~~~~~~~~~~

A lane starts when its ``LANE_EN`` bit is set and the lane is idle and not busy. It clears its NCO phases, accumulators, integrators, sliding sums, dump count and history slot, loads its rates from ``CARRIER_RATE`` and ``CODE_RATE``, and fetches code word 0, the last code word (for the late replica of chip 0) and word 1. It takes samples from the first valid one whose arrival edge comes after the fetch, at most eight cycles after the start. Software writes the lane's registers and code only while the lane is disabled, ``OFFSET_AB`` and ``OFFSET_CD`` only while every lane is disabled, and ``LOOP_CTRL`` and ``LOOP_GAIN`` only while every lane is also idle (no busy bit in ``STATUS``), because a dump in flight is scaled with the ``DUMP_SHIFT`` of the cycles at which its halves are read. It keeps ``smp_valid`` low for 32 cycles after the write that enables lanes when it needs to know which sample is first.

Clearing ``LANE_EN`` stops the lane at the next edge and discards its partial period. A dump that was already requested is still served: its terms go into the history memory and the sums, its angle word is queued, and its rate write-back is discarded, also when it would load at the edge at which the lane stops. The lane is busy from its dump request until the later of G + 24, when the prefetch of its next slot has ended, and T + 16, the edge of its write-back. A new enable takes effect only once it is idle, so a restarted lane never sees an old dump.

Clocking
--------

``core_clk`` enters on the west edge. Five integrated clock gates with three lanes (``sg13g2_slgcp_1`` behind ``qtr_clock_gate``, test enable on ``scan_en``) sit near the die centre at the first level below the root:

==============  ======================================================================
Gate            Open while
==============  ======================================================================
lane 0..2       the lane is enabled, busy, or has a memory-window access in flight
shared          any lane is enabled, or a dump is in the loop unit or the normalizer
output queue    a word enters or leaves the queue
==============  ======================================================================

Either clock may run slower than its nominal period, with ``apb_pclk`` never faster than ``core_clk``. The register file and the bridge's core half stay on the ungated trunk. A lane's datapath also holds on its own enable, so a gate opened for a window access changes nothing else. The output queue has its own gate so that words waiting for ``ang_ready`` keep no other logic clocked. ``apb_pclk`` clocks only the APB half of the bridge.

Insertion delay must stay under 2.7 ns and skew under 0.6 ns over every sink, the nine SRAM clock pins of three lanes included (one per code RAM, two per history RAM), at every corner. A RAM's clock pin must not arrive later than the clock of its capture registers, since the two-port read path has under 1 ns of slack.

Resets
~~~~~~

Both resets are active low and enter as asynchronous inputs.

- ``core_rst_n`` is sampled by a two-flop synchronizer on ``core_clk`` followed by a third flop. The synchronizer's output blocks every RAM enable one edge before the third flop clears the core flops, so no RAM pin moves inside an access cycle. Release is at the third edge after the rise.
- ``apb_presetn`` clears the APB half of the bridge at once and is released through two flops on ``apb_pclk``.
- Each domain sees the other's reset through a two-flop level synchronizer on its own clock. The APB half then completes any transfer with ``PSLVERR``. The core half finishes its current cycle and waits for the request to fall before it accepts another. After its own reset, each half waits for the other's handshake line to be low.
- With ``scan_mode`` high the synchronizers are bypassed and the tester drives both resets.

Each reset must stay low for at least 8 ``core_clk`` cycles and 4 ``apb_pclk`` cycles (80 ns at the nominal clocks), long enough for both synchronizers, the core's two-stage assertion and the handshake's abort.

Scan
~~~~

The design has full scan with eight chains. Chains 0 to 6 hold the ``core_clk`` flops, balanced by length, and chain 7 holds the ``apb_pclk`` flops, so no chain crosses clocks. Flops are swapped to scan flops after the floorplan and stitched by location after the first global placement. No chain ends on a synchronizer's first stage, because a flop that feeds only one flop's data input keeps that flop behind it. Such a run can straddle the end of a strip, so the placed-design check lets two core chains differ by twice the longest run less one flop (9 flops with the runs of five of release 1.3). ``scan_en`` gets a buffer tree. In scan mode the RAM enables are held off.

Memories
--------

Each lane has one code RAM (256 x 32 single-port, ``qtr_code_ram``) and one history RAM (512 x 32 two-port, ``qtr_history_ram``). On IHP they are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and ``RM_IHPSG13_2P_512x32_c2_bm_bist``, on sky130 ``sky130_sram_1kbyte_1rw1r_32x256_8`` and ``sky130_sram_2kbyte_1rw1r_32x512_8``. The wrappers tie off BIST, set byte masks to all ones and the ``*_DLY`` pins to 1, and block the enables during reset and in scan mode. The IHP history wrapper asserts in simulation that the two ports never address one word in the same cycle.

A read at edge t is captured in registers at edge t+1 and used from there. The two-port read takes 6.6 ns at the slow corner (6.95 ns derated), so the capture registers sit along the macro's pin edge, each within about 100 um of its own DOUT pin.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, at 52% utilization of cells and macros over the core. With three lanes the six macros take 600,416 um2. The first synthesis gave 835,000 um2 of cells, and scan (about 15 um2 on each of 8,242 flops), the clock tree and repair were expected to add 15 to 30%. The first trial die of 2,160 x 1,440 um placed at 54.4%, and a routed layout on 2,250 x 1,500 um held 1,052,118 um2 of cells (50.8%).

The outline fixed at RTL freeze follows from that routed area. The placed-design check and the final utilization check hold cells and macros to 52% within 2 points (3 for the speed grade). Release 1.3's function fixes added 2.7% of cell area on the fixed outlines, so its placed designs read 52.2% (three lanes), 51.9% (four lanes) and 52.5% (speed grade), where the placed check had allowed 52.0%. Cells and macros come to 1,652,534 um2, so 52% needs a core of 3,178,000 um2. A 3:2 die of width 1.5 H with the 15 um inset gives ``(1.5 H - 30) (H - 30) = 3,178,000``, so H is 1,480 um:

=============  ==================  ==================
Outline        Die                 Core
=============  ==================  ==================
width          2,220 um            2,190 um
height         1,480 um            1,450 um
area           3,285,600 um2       3,175,500 um2
=============  ==================  ==================

- The history RAMs sit on the north and south edges, unrotated: lanes 0 and 1 north at the west and east ends (R0, pins facing south), lane 2 south at the west end (MX, pins facing north). The gap between the northern pair, about 790 um, carries the APB pins. The scan pins sit on the south edge east of lane 2's RAM.
- The code RAMs are flush with the core's west edge (lanes 0 and 2) and east edge (lane 1), 100 um from their lane's history RAM, with pins facing that RAM's pin edge. The channel holds the lane's RAM interface and capture registers and has no blockage. The south-east corner holds no macro, and a fourth or fifth lane would fill it and the middle of the south edge.
- The west edge between the code RAMs is about 530 um long. Its middle 400 um carries ``core_clk``, ``core_rst_n`` and the sample pins. The east edge's middle 400 um carries the output pins.
- Each lane's logic fills its quadrant towards the centre, kept there by a region guide. The front end sits at the west centre, the loop unit at the centre, the normalizer at the east centre and the register file at the north centre under the APB pins.
- Macros get a halo of at least 20 um. Their Metal1 to Metal4 blockage leaves only Metal5 above them, so no signal bus is planned over a macro.
- Signals route on Metal1 to Metal5. The grid uses Metal1 rails and TopMetal1 straps (5 um wide, 75.6 um pitch) with the block's supply pins. Metal5 runs parallel to the rails, so core straps on it could reach them only through via rows along their whole length, which would wall off Metal2 to Metal4. The rails therefore join TopMetal1 directly, and Metal5 carries the RAM grids, whose straps cross each SRAM's Metal4 supply pins. TopMetal2 belongs to the chip and carries no shape of this block.
- The drop is judged with the supply fed where the chip's TopMetal2 straps are assumed to cross our TopMetal1 straps: horizontal straps every 150 um from y = 75 um, one feed point on each TopMetal1 strap of the same net.
- The lane regions hold each lane in its quadrant during global placement and are then released, so the clock, reset and scan-enable buffers can stand near their loads. The central channel between the regions is about 250 um wide and holds the loop unit, the front end and the register file's logic.
- The south-east quadrant, where a fourth lane would sit, holds no unit. It keeps the outline's room for a fourth lane and the spare cells placed there. Holding the normalizer, the output queue and the loop unit's back stage there made global routing 3.5% longer and its crowded area larger, because their busiest nets end at the loop unit's front stage and in every lane (run record ``runs/free_corner_trial.rst``).
- The five clock gates are fixed at the die centre. The tree is built with a skew bound, and the core reset and scan enable trees are built by location with at most eight loads per buffer.
- The core reset root, from the synchronizer's bypass multiplexer at the west edge to the reset tree's top buffers, is a kept chain of ``sg13g2_buf_16``, one for each 330 um of its route or part of it (three in release 1.0, four with four lanes), built after global placement. Left to repair, it became a chain of 10 to 15 slew buffers (2.1 to 2.6 ns), and the shift-mode path from ``core_rst_n`` to the shared clock gate's enable kept only 0.04 ns against its 8.5 ns bound, since no stage of the flow times that mode.

The block is flat, with no hardened partitions, so flat timing is the signed-off timing.

Spare cells
-----------

The block keeps spare cells so that a logic fix after tape-out can be made in the metal layers alone. The signed-off layout of commit ``98a5d54`` holds about 63,500 cells, fill aside, and we keep about 1% of that as spares: 64 groups of ten cells, 640 in all. Each group can build a small gate-level fix or a timing fix on its own:

=====================  =====  ======================================
Cell                   Count  Use
=====================  =====  ======================================
``sg13g2_inv_1``       1      inversion, small delay
``sg13g2_inv_4``       1      inversion on a long or loaded net
``sg13g2_nand2_1``     2      AND, OR and XOR from two-input gates
``sg13g2_nor2_1``      1
``sg13g2_a21oi_1``     1      AND-OR and OR-AND terms in one stage
``sg13g2_o21ai_1``     1
``sg13g2_mux2_1``      1      a select, or a hold on an enable
``sg13g2_buf_4``       1      a split load or a repeater
``sg13g2_dfrbpq_1``    1      an added pipeline or state bit
=====================  =====  ======================================

Every input of a spare cell but the flop's clock is tied to a tie-low cell of its own, so no tie net has more than three loads and a fix frees one cell's pins without touching its neighbours. A group with its ties takes 210 um2, and the 64 groups add 13,500 um2 (0.4% of the core). The routed layout of commit ``87624d7`` holds cells and macros at 52.6% of the core, against 52.2% for that of ``98a5d54`` without spares.

The groups are added after global placement, before the lane regions are released, and legalized with the other cells. They follow the cell density: the core is cut into tiles of about 220 x 240 um, each tile gets groups in proportion to its cells, and a group sits on the cell nearest the centroid of its share of the tile, so none lands on a RAM. The lane regions, the central cross and the south-east corner, which holds shared units, each get spares in proportion to their logic.

The spares and their ties are dont_touch, so repair and the ECO leave them alone. The spare flops are the exception until the clock tree is built. They take ``core_clk`` as sinks of the tree, with data and reset tied low, and become dont_touch in the repair after the tree, because a dont_touch sink can stop the tree builder. A first layout with the flops' clock pins tied low kept them out of the tree, but our clock tree check then failed with 384 faults, one for each spare flop, mode and corner, since a register pin had no clock. The live clock costs 64 ungated sinks on ``core_clk``. On the layout of commit ``87624d7`` the tree had 2,616 clock buffers against 2,203 with the tied clocks, and its slow insertion range moved from 1.43 to 1.89 ns to 1.52 to 1.98 ns.

The spares are created after the scan chains are stitched, so no chain takes a spare flop. The floorplan check accepts a plain flop only when its name starts with ``spare_`` and its data input is driven by a tie cell.

A metal-only fix is made with ``make metal-eco`` from an ECO list in ``eco/``. The list declares the new nets and moves pins, each from the net it stands on in the release layout to its new net (``-`` for an open pin), so it names every net that changes. The script refuses a pin that is not on its stated net. It takes the spares' pins off their tie nets and routes only the named nets again on the release database. A freed tie net keeps its tie cell as driver, without load or wire, because a tie cell with no connection at all counts as a removed cell in the sign-off's frozen check. No cell is added, moved or resized, and the fill cells stay in place. The result is a flow variant of its own, and the finish stage and GDS merge run on it as on the release layout.

The ECO layout has its own sign-off configuration with the locked limits, a frozen table against the release DEF and targets of no added, removed, resized or moved cell. Its frozen check judges that the change is metal-only, with the same cells in the same places (fill included), identical base layers and unchanged ports, logic, clock tree, pins and outline. Our ECO-list check holds the ECO database to the list alone:

- each listed pin is on its new net
- the nets that changed are exactly those the list names, new nets included
- a removed net holds no pin that the list does not move
- no cell is left without any connection

The run record of the metal-only ECO gives the demonstration, a buffer of two spare inverters.

ECO stage
---------

``make final`` runs an ECO stage on the routed database before the finish stage. It extracts the routing with the platform's rules, with sign-off's resistance for the cut layers (``QTR_ECO_CUT_RESISTANCE``: Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm) where the technology LEF holds about a tenth of it, and reads the SPEF at each corner with sign-off's capacitance factors (1.12 slow, 0.88 fast), with 5% derates. It then repairs slew and capacitance, setup and hold. The earlier stages keep 0.9 ns of setup margin, 0.1 ns of hold margin and 30% of capacitance margin because they work from estimates. The ECO works from the extraction, so it keeps only what remains between its timer and sign-off's:

==============  ========
Margin          Value
==============  ========
setup           0.05 ns
hold            0.02 ns
slew            5%
capacitance     5%
==============  ========

On the layout of commit ``87624d7`` the ECO's worst slacks came within 17 ps (setup) and 5 ps (hold) of sign-off's, so these margins hold about three times that difference. On the layouts after the loop unit's changes the ECO's functional setup slack read 0.03 ns (release 1.0) and 0.10 ns (four lanes) more than sign-off's at the slow corner, and 0.08 ns less on the speed grade.

Each timing repair runs only while its worst slack is under its margin, because hold repair also pads endpoints that already meet it. The fill cells are removed first, and the changed cells are legalized while every other cell is locked. Only the nets of added, resized or moved cells lose their wires, and an incremental global route and a detailed route wire them again, followed by antenna repair when needed and new fill cells. When repair changes no cell, the stage skips rerouting and the routed database goes to the finish stage as it is, with its wires untouched. The stage takes the place of the flow's fill step, since metal fill is left to chip integration.

Four-lane derivative
--------------------

The derivative tracks four beacons with the eight SRAMs of the memory plan. It is the frozen RTL with ``NUM_LANES`` at 4, laid out on the four-lane floorplan and signed off as a level of its own (``incheon_qtr_four_lane``, with the sky130 reference ``incheon_qtr_sky130_four_lane``). The top module, ports, clocks, modes and resets are those of release 1.0.

Lane count
~~~~~~~~~~

The top's ``NUM_LANES`` defaults to the macro ``QTR_NUM_LANES``, which is 3 unless defined. Only the derivative's design descriptions define it (``"defines": {"QTR_NUM_LANES": 4}``), and synthesis, the simulator, the equivalence check and the sign-off read the defines from there, so no RTL unit has a second copy. The Makefile builds a level with ``LEVEL=release`` (the default) or ``LEVEL=four_lane``, each in build folders of its own. Release 1.0's netlist and placed database come out byte-identical with the define in place, and its synthesis still reads the kit's cell library, as when it was signed off. The derivative's synthesis, layout, sign-off and views all read the flow platform's library, the revision that the sign-off reads.

Four lanes synthesize to 67,547 cells (1,059,254 um2 of cells beside 800,554 um2 of macros), 10,553 of them flops. Placement with scan, spares and repair held 80,006 cells.

Floorplan
~~~~~~~~~

- The history RAMs sit at the four corners: lanes 0 and 1 on the north edge (R0, pins facing south), lanes 2 and 3 on the south edge (MX, pins facing north). The gap between each pair, about 1,130 um, carries the APB pins on the north edge and the scan pins on the south edge.
- The code RAMs are flush with the west edge (lanes 0 and 2) and the east edge (lanes 1 and 3), one 100 um channel inward from their lane's history RAM, with pins facing it. The free edge between them, about 780 um, carries the clock, reset and sample pins in its middle 400 um on the west and the output pins on the east.
- Lane 3 fills the south-east quadrant. The shared units sit on the central cross, and the six clock gates are fixed at the die centre.
- The release's density rule for the lane regions widened the cross to 478 um with four lanes, because each lane is a smaller share of the block. The derivative's configuration holds the cross at the release's 250 um instead (``QTR_CROSS_WIDTH``). The lanes then fit their quadrants at a lower density, and the regions are inclusive, so shared cells may spill into them.
- The grid keeps the release's layers and pitches. The drop is judged with the chip's TopMetal2 straps every 150 um from y = 75 um to 1,575 um, one feed point on each TopMetal1 strap of the same net.
- Spare cells are about 1% of the cell count: 84 groups of ten cells, spread over the four lane regions and the cross by cell density as in the release. The ECO stage runs on the routed database as in the release.

Outline
~~~~~~~

The outline was fixed after the clock tree trial below, from the routed placement with scan, spares, the tree and repair. It held 1,384,924 um2 of cells (fill, decap and tap cells left out) and 800,555 um2 of macros, 2,185,479 um2 in all. The plan's die of 2,535 x 1,690 um, with the 15 um inset, gives a core of 2,505 x 1,660 um:

=============  ==================  ==================
Outline        Die                 Core
=============  ==================  ==================
width          2,535 um            2,505 um
height         1,690 um            1,660 um
area           4,284,150 um2       4,158,300 um2
=============  ==================  ==================

That core holds cells and macros at 52.6%. Exactly 52% would need ``(1.5 H - 30) (H - 30) = 4,202,844``, so H of 1,699 um, 9 um taller. We kept the plan's die because the difference lies well inside the floorplan check's 2 points and the clock tree trial was made on it. The die area is a goal of the derivative's locked limits.

Clock tree
~~~~~~~~~~

The design review's finding D1 asks for at most 2.4 ns of insertion at the slow corner, with margin on the 0.6 ns skew limit, before the outline is fixed. The ``core_clk`` tree reaches 10,561 sinks, twelve SRAM clock pins among them, against 8,301 in the release. A routed tree on the first four-lane placement read 2.367 ns and 0.403 ns of skew with the 478 um cross, and 2.360 ns and 0.343 ns with the cross held at 250 um, which we kept. The run record of the four-lane clock tree trial gives every corner.

Scan
~~~~

Eight chains as in the release: chains 0 to 6 hold the ``core_clk`` flops, balanced by length, and chain 7 the ``apb_pclk`` flops. With 10,553 scan flops the core chains hold 1,495 each and chain 7 holds 88. The placed-design check takes its targets from the netlist's own flop count and requires every scan flop on a chain. Release 1.3's four-lane chains hold 1,523 to 1,528 flops, since a run of five flops straddles a strip's end.

Speed grade at 130 MHz
----------------------

The speed grade is the four-lane derivative closed at a 7.692 ns core period for front ends that deliver samples at 130 MHz. It is the frozen RTL, bench and model with ``NUM_LANES`` at 4, signed off as the level ``incheon_qtr_four_lane_130`` and built with ``LEVEL=four_lane_130`` in build folders of its own. It has no sky130 reference, since the reference stays the first-source part at 80 MHz. The ports, resets, modes, ``apb_pclk`` and the port budgets are release 1.1's.

Constraints
~~~~~~~~~~~

The grade's SDC files are not a second copy. ``scripts/grade_constraints.py`` writes each mode's file from the released one and changes only these lines:

===========================================  ========  ===========
Constraint                                   Released  Speed grade
===========================================  ========  ===========
``core_clk`` period, functional mode         8.51 ns   7.692 ns
crossing and reset-input bounds, both modes  8.5 ns    7.6 ns
``set_max_transition`` on the design         none      1.0 ns
``set_max_transition -clock_path``           none      0.5 ns
===========================================  ========  ===========

The script stops if the released file holds a different period or bound, or a transition limit already, so a changed released file is never half converted. ``make grade-constraints`` writes the committed copies, and ``make check-constraints`` (in CI) writes them again into the build folder and compares. A change to the released constraints therefore fails CI until the grade's copies are written again. The 7.6 ns bound keeps every crossing and asynchronous reset path under one core cycle in both modes, scan shift included.

Footprint
~~~~~~~~~

The grade takes release 1.1's place on the chip. Its configuration includes the derivative's, so the outline (2,535 x 1,690 um), the pins, the macro places and orientations and the grid are the same settings, and the floorplan check holds them. ``make check-footprint`` writes the abstract of both levels' placed databases with the view script and compares size, pins (names, direction, use, layers, shapes) and obstructions, and it must fail on a copy with one pin moved by one grid step. It runs in CI, and ``check-footprint-final`` compares the final abstracts among the grade's own checks.

Floorplan and trees
~~~~~~~~~~~~~~~~~~~

- The cross between the lane regions is the 478 um that the density rule gives for four lanes (``QTR_CROSS_WIDTH = 478``). In the derivative's clock trial it cost 0.060 ns of skew against the 250 um cross (0.403 against 0.343 ns, within the 0.6 ns limit), and the derivative's ECO stage kept 0.38 ns more setup slack with it and 6 tracks of global routing overflow against 35. Each lane's mixer stays with its accumulators in its own region.
- The core reset root is the kept chain of every level (four ``sg13g2_buf_16`` here). The derivative's repair had made the same stretch a chain of 15 slew buffers (2.6 ns), which left its shift-mode reset paths 0.13 ns short of the 7.6 ns bound.
- ``scan_mode`` and ``scan_en`` are held constant in functional mode and reach across the die. Each port drives a kept ``sg13g2_buf_16``, since repair had sized the scan mode buffer down and both nets read up to 1.23 ns of slew at the slow corner against the 1.0 ns limit. The eight ``scan_mode`` loads, at the four RAM corners, the west edge and the north edge, then hang on a kept tree by location, two to an ``sg13g2_buf_8``, because with the one buffer the wire alone gave 1.51 ns of slew at the APB reset's bypass multiplexer.
- Utilization is reported against 52% and may rise by the cells that timing needs, to at most 55%.

ECO stage
~~~~~~~~~

The ECO stage is the release's, with its margins and sign-off's cut resistance.

RTL freeze
----------

The RTL is frozen at commit ``e6a5b4c`` (the register file's registered window data), with three lanes and the outline above. A later RTL change needs a reason from a report, a review or a failing test.

Changes since the freeze:

- The register read takes two cycles (see the units above). The sign-off of the frozen outline missed setup by 0.425 ns at the slow corner on the one-cycle read, from the bridge's address through the decode and a 24-way multiplexer into the read data register.
- The code loop, the code-lock rule and the rate load changed for failing tests: the code loop's gains are right shifts into a saturating integrator with 14 fraction bits; the closed-loop code rate is held between 2^14 and min(2^17 - 1, floor(L * 2^19 / 80)); term 8, the sum channel's prompt, sets code lock as 32 * S8 > 3 * (S4 + S5); and a lane loads its rates only while it is enabled. The bench's long_period, lost_beacon, code_lock and stopping_edge tests failed on the RTL before these changes (a code rate far from its base on a long code, a lane above its ceiling or below the floor, code lock on noise alone, a write-back to a stopped lane) and pass on it.
