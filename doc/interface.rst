Incheon-QTR interface
=====================

This is what the block shows at its ports, registers and memory windows. The arithmetic and the cycle budgets behind it are in the specification (Incheon-QTR specification, sections Arithmetic and Pipeline and cycle budgets).

Ports
-----

=================  ====  =====  =========  ===================================================
Port               Dir   Width  Clock      Function
=================  ====  =====  =========  ===================================================
``core_clk``       in    1      -          core clock, 8.51 ns (IHP) or 12.5 ns (sky130)
``core_rst_n``     in    1      async      core reset, active low
``smp_valid``      in    1      core_clk   a sample is on ``smp_data``; no backpressure
``smp_data``       in    48     core_clk   quadrants A..D, 12-bit unsigned, A in [11:0]
``ang_valid``      out   1      core_clk   ``ang_data`` holds a word
``ang_data``       out   64     core_clk   angle word, below
``ang_ready``      in    1      core_clk   the mirror controller takes the word
``apb_pclk``       in    1      -          APB clock, 20 ns, asynchronous to ``core_clk``
``apb_presetn``    in    1      async      APB reset, active low
``apb_psel``       in    1      apb_pclk   APB3 select
``apb_penable``    in    1      apb_pclk   APB3 access phase
``apb_pwrite``     in    1      apb_pclk   write when high
``apb_paddr``      in    16     apb_pclk   byte address; bits [1:0] are ignored
``apb_pwdata``     in    32     apb_pclk   write data
``apb_prdata``     out   32     apb_pclk   read data, valid with ``apb_pready`` on a read
``apb_pready``     out   1      apb_pclk   transfer completes
``apb_pslverr``    out   1      apb_pclk   transfer failed, valid with ``apb_pready``
``scan_en``        in    1      -          scan shift enable, 0 in functional mode
``scan_mode``      in    1      -          test mode, 0 in functional mode
``scan_in``        in    8      -          scan chain inputs
``scan_out``       out   8      -          scan chain outputs, low until the chains are stitched
=================  ====  =====  =========  ===================================================

Sample input
------------

One sample is taken at every ``core_clk`` edge with ``smp_valid`` high, and every running lane accumulates every one of them. There is no backpressure. Samples that arrive while the core is in reset, or before any lane is running, are ignored.

Angle output
------------

``ang_valid`` and ``ang_data`` follow valid/ready rules. Once ``ang_valid`` is high, it and ``ang_data`` stay unchanged until the edge at which ``ang_ready`` is high. Each lane gives one word per code period, in the order in which the loop unit served the dumps.

=========  ===================================================================
Bits       Field
=========  ===================================================================
[15:0]     X angle error, signed, in units of 2^-11 (-2048 to 2048)
[31:16]    Y angle error, signed, in units of 2^-11
[55:32]    beacon power, unsigned, the window sum of prompt power (term 6)
[58:56]    lane index
[59]       window full: the sums span 64 code periods
[60]       code lock: the sum channel's prompt outweighs early and late
[61]       carrier lock
[62]       dropped: a word was dropped since the previous queued word
[63]       reads 0
=========  ===================================================================

When a word meets a full queue and none leaves at that edge, it is dropped and ``DROP_COUNT`` counts it. The next word that enters the queue carries the dropped flag. A word already in the queue never changes.

APB transfers
-------------

The slave follows APB3. Each transfer is carried to ``core_clk`` by a four-phase request and acknowledge handshake through two-flop synchronizers, so ``apb_pready`` stays low for several cycles. A transfer completes within 24 ``apb_pclk`` cycles of its access phase when both clocks run at their nominal periods. A register access takes about 8 and a window access about 9, and a history read that meets the lane's history update up to about 17 at 8.51 ns and 24 at 12.5 ns. ``apb_pclk`` may stop while no transfer is open and neither reset is low. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come from ``apb_pclk`` flops.

``apb_pslverr`` is high, and the transfer has no effect, for:

- an address that maps to nothing, or a lane index of ``NUM_LANES`` or more (reads return 0);
- a write to a read-only register or to a history window;
- any transfer while the core domain is in reset, as seen through the APB half's synchronizer.

Registers
---------

Every register is in the ``core_clk`` domain and resets to 0 with ``core_rst_n`` unless stated.

==========  ====================  ====  ====================================================================
Address     Name                  Type  Fields
==========  ====================  ====  ====================================================================
0x0000      ``ID``                RO    [31:24] 0x51, [23:16] 0x54, [15:8] version 0x01, [7:0] ``NUM_LANES``
0x0004      ``LANE_EN``           RW    [NUM_LANES-1:0] lane enables
0x0008      ``LOOP_CTRL``         RW    [0] carrier loop closed, [1] code loop closed, [11:8] ``DUMP_SHIFT``
0x000C      ``LOOP_GAIN``         RW    [4:0] ``kp_c``, [12:8] ``ki_c`` (left shifts), [20:16] ``kp_k``, [28:24] ``ki_k`` (right shifts, 15 or more leaves the path out)
0x0010      ``OFFSET_AB``         RW    [11:0] ``off_A``, [27:16] ``off_B``
0x0014      ``OFFSET_CD``         RW    [11:0] ``off_C``, [27:16] ``off_D``
0x0018      ``STATUS``            RO    [4:0] lane running, [12:8] lane busy, [19:16] output queue words
0x001C      ``DROP_COUNT``        RC    [15:0] dropped words, saturating; a write clears it
0x0020      ``LOOP_LATENCY``      RC    [7:0] largest, [15:8] last dump-to-rate latency, a dump whose write-back is discarded counts too; a write clears both
==========  ====================  ====  ====================================================================

Each lane n has five registers at 0x0100 + 0x20 * n:

======  =======================  ====  ==========================================================
Offset  Name                     Type  Fields
======  =======================  ====  ==========================================================
0x00    ``CODE_LENGTH``          RW    [12:0] chips per period minus 1 (15 to 8191)
0x04    ``CARRIER_RATE``         RW    [31:0] base carrier rate, phase step per sample
0x08    ``CODE_RATE``            RW    [31:0] base code rate; software keeps it from 2^14 to below 2^17, and for 16 to 19 chips at most ``L * 2^19 / 80``
0x0C    ``CARRIER_RATE_NOW``     RO    [31:0] carrier rate in use, or the last that loaded, while the lane is stopped
0x10    ``CODE_RATE_NOW``        RO    [31:0] code rate in use, or the last that loaded, while the lane is stopped
======  =======================  ====  ==========================================================

Fields not listed read 0 and ignore writes. RC registers clear on any write and report no error. Only the low ``NUM_LANES`` bits of ``LANE_EN``, ``STATUS`` lane fields and lanes exist.

Memory windows
--------------

===============================  ====  =============================================
Address                          Type  Contents
===============================  ====  =============================================
0x1000 + 0x400 * n, 256 words    RW    lane n's code RAM, word j holds chips 32j..32j+31, chip 32j in bit 0
0x4000 + 0x800 * n, 512 words    RO    lane n's history RAM, word 8 * slot + j holds term j, and word 6 holds term 8 in [31:16]
===============================  ====  =============================================

A window access to a disabled lane opens that lane's clock gate for the access and its capture cycle only. The RAMs are not cleared by either reset.

Where requests meet
-------------------

========================================  ===================================================================
Requests                                  Outcome
========================================  ===================================================================
APB and a running lane on a code RAM      The lane's code-word fetch goes first, and the APB access takes the next cycle without one. Fetches are at least four cycles apart, so an access waits at most one cycle. A running lane correlates against the old or the new word depending on when it fetched the word, so code is written while the lane is disabled.
APB and the loop unit on a history RAM    An APB read waits while the lane writes a dump's terms and prefetches the next slot. It then reads the word as it stands. The two ports never address one word in the same cycle.
Several lanes' dumps                      Round-robin, one grant every two cycles, starting after the last granted lane (section Arbitration of the specification).
Several entries for the back stage        First in, first out; one division every 11 cycles.
Word into a full output queue             Dropped and counted; the next queued word carries the dropped flag.
Loop write-back and a base-rate write     The filter reads the base rate at its own cycle; the order is free. Software writes base rates only while the lane is disabled.
Dump in flight and a lane disable         The dump is finished (history, sums, angle word); its rate write-back is discarded. A new enable waits until the lane is idle.
Counter update and a clearing write       In the same cycle, the clear goes first and the update is kept.
========================================  ===================================================================

Resets
------

================================  ====================================================================================
Event                             Effect
================================  ====================================================================================
``core_rst_n`` low                RAM enables are blocked at the second ``core_clk`` edge, every core register clears at the third. Lanes stop, queues empty, ``ang_valid`` falls, samples are ignored. The APB half sees the reset through its synchronizer and completes every transfer with ``PSLVERR`` until the core is out of reset. RAM contents stay, except a code-window write that is cut by the reset.
``apb_presetn`` low               The APB half clears at once and ignores ``apb_psel``; ``apb_pready`` and ``apb_pslverr`` are low. The core half sees the reset through its synchronizer, ends its current cycle and drops the transfer. A transfer cut this way may or may not have taken effect. Core registers and lanes are not touched.
a core reset during a transfer    The transfer returns ``PSLVERR``. A register write is lost with the reset. A code-window write may leave the addressed word old or new, so software reloads that word after a core reset.
either reset ends                 The first transfer may start in the cycle after ``apb_presetn`` rises. It completes normally once both halves are out of reset, or returns ``PSLVERR`` while the core is still in reset.
================================  ====================================================================================

The minimum length of each reset is 8 ``core_clk`` cycles and 4 ``apb_pclk`` cycles, whichever is longer. No port accepts a transfer while the logic behind it is in reset.

Software sequence
-----------------

1. Write ``OFFSET_AB``, ``OFFSET_CD``, ``LOOP_GAIN`` and ``LOOP_CTRL``: the offsets only while every lane is disabled, and ``LOOP_CTRL`` and ``LOOP_GAIN`` only while every lane is also idle (no busy bit in ``STATUS``).
2. For each lane, write its code through the code window and set ``CODE_LENGTH``, ``CARRIER_RATE`` and ``CODE_RATE``.
3. Set ``LANE_EN``. The lanes start within eight cycles and take samples from then on.
4. Read angle words from ``ang_data``. ``STATUS``, ``DROP_COUNT`` and ``LOOP_LATENCY`` report on the tracking.
