Design review
=============

The plan was reviewed twice before design work, from the requirements and the plan alone. The first review had three passes, on ordinary operation, on limits and mode changes, and on the budgets. The second worked through reset, enable and queue cases. Each row gives the failing case, its severity, the fix now in the specification and the test or run that covers it. Bench runs are named by their plusargs (``test=...``). A result is entered only once the run has been made. The bench results are from commit ``e6a5b4c`` and hold at ``98a5d54``, where all nine runs pass again. The clock and RAM read figures of findings 9 and 10 are from the signed-off layout of ``98a5d54`` (run record ``runs/signoff_pass.rst``), and the other layout figures from the routed trial layout on the 2,250 x 1,500 um die (run record ``runs/signoff_final_layout.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four lanes end a period together. A loop unit that holds one dump for about 21 cycles gives the fourth lane's word at about cycle 79, far past 32.
     - high
     - The front stage takes one lane every two cycles, the back stage is fed by a queue of ``NUM_LANES`` entries and the normalizer accepts one lane every two cycles. The fourth word leaves at D+24.
     - ``test=latency`` (``FIGURE angle_latency_cycles``, at most 32): passes, 22 cycles for the last of three coincident period ends; at the four-lane derivative 24 cycles for the last of four (``0eb50e6``)
   * - 2
     - After reset every lane is disabled and its gate closed. A code write into lane 0's RAM never completes.
     - high
     - A window access opens the lane's gate for the access and its capture cycle. The datapath holds on its enable.
     - ``test=apb``: load and read back every code RAM and a history window with all lanes disabled; passes
   * - 3
     - A lane is disabled within 32 cycles of its period end. The shared gate closes with a word queued, or a disabled lane's dump request stays high with its clock stopped.
     - high
     - Every gate's enable includes its unit's busy state, so a gate closes only once its work has drained. The output queue has its own gate (second review, case 5).
     - ``test=disable``: one lane and all lanes disabled in each cycle from the period end to the angle word; passes
   * - 4
     - An asynchronous copy of one domain's reset clears the other domain between edges, so ``PREADY`` moves at an arbitrary time or a RAM address changes inside its sampling window.
     - high
     - Each domain sees the other's reset through a two-flop level synchronizer and aborts the handshake at an edge. ``PREADY`` and ``PSLVERR`` come from ``apb_pclk`` flops.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``: each reset in each phase of a transfer, and an access in the first cycle after it; all pass
   * - 5
     - With ``ang_ready`` low for 100 cycles, a loop unit that waits on the output queue breaks the 24-cycle loop budget and must stall or overwrite a dump.
     - medium
     - A word that finds the queue full is dropped and counted, and the next queued word carries the flag. Nothing upstream waits on the queue.
     - ``test=backpressure``: drop count, flag and ``LOOP_LATENCY``; passes, latency stays 23 cycles
   * - 6
     - An APB history read addresses the word that the loop unit writes on the other port in the same cycle. The kit's model returns the old word, so simulation passes where silicon may not.
     - medium
     - A history read waits while the lane writes and prefetches. The IHP wrapper asserts that the ports never address one word in one cycle.
     - ``test=apb``: history reads aimed at the slot being written, with the wrapper's assertion live in every run; passes, the assertion never fired
   * - 7
     - A soft blockage in the RAM channels pushes the capture registers to the channel mouth, and about 70 DOUT pins then exceed their 64 fF limit on paths with under 1 ns of slack.
     - medium
     - No blockage in the channels. Capture registers sit along the pin edge, each within about 100 um of its pin.
     - placed-design check (capture register distance): farthest capture register 47 um from its pin; sign-off slack and electrical pass on the routed trial layout
   * - 8
     - With a 150 um channel only about 430 um of edge is left between the code RAMs, less than a 500 um pin band.
     - medium
     - A 100 um channel, a 15 um core inset and 400 um pin bands in about 530 um of free edge.
     - placed-design check (pin sides and spans): passes
   * - 9
     - Skew and insertion counted over eight SRAM clock pins miss the second clock pin of each two-port RAM.
     - low
     - Twelve SRAM clock pins are counted.
     - own insertion and skew script over every sink: nine SRAM clock pins counted; 2.118 ns and 0.377 ns at the slow corner on the release layout (``ad5a15f``), passes
   * - 10
     - The two-port read leaves about 0.96 ns of slack, and 0.3 ns if the RAM's clock arrives 0.6 ns late.
     - medium
     - A RAM's clock pin is not later than its capture registers' clock, and the capture registers sit at the pins.
     - slow-corner setup slack of each SRAM read path on the release layout (``ad5a15f``, sign-off's parasitics, own clock tree script): history RAMs 1.056 to 1.183 ns, code RAMs 2.498 to 2.617 ns; every RAM read clock arrives 0.12 to 0.13 ns before its capture registers, which the clock tree stage now enforces

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``core_rst_n`` falls just before an edge while a lane fetches or APB writes a code word. The flops that drive the RAM clear at once, inside the RAM's setup and hold window, and can overwrite another word.
     - high
     - The core reset's assertion is synchronized too. Its first stage blocks the RAM enables one edge before its second clears the core flops. The minimum reset length allows for both.
     - ``test=reset_core`` (code RAM contents kept through resets in mid-traffic): passes; recovery and removal pass in the sign-off timing
   * - 2
     - Lane 3 waits for its grant behind three coincident dumps and is disabled meanwhile. An arbiter that sees only enabled lanes never serves the dump, the lane's gate stays open, and the old dump corrupts the lane's next run.
     - high
     - The arbiter serves every pending dump. The lane stays busy until its dump has left the loop unit, its write-back is discarded, and a new enable waits until the lane is idle.
     - ``test=disable``: disable while the dump waits, then re-enable and compare with a fresh start; passes
   * - 3
     - The queue is full and its head is presented. A dropped word sets the flag on the presented head, so ``ang_data`` changes during a stalled transfer.
     - medium
     - The flag is stored with the next word that enters the queue. Queued words never change.
     - ``test=backpressure``: presented words checked stable until taken, flag on the next queued word; passes
   * - 4
     - A code-window write completes in the core, and a core reset then clears the acknowledge. The APB half returns ``PSLVERR`` although the RAM holds the new word.
     - medium
     - The interface states that such a write leaves the word old or new, and that software rewrites it after a core reset.
     - ``test=reset_core``: both outcomes accepted, every other word checked; passes
   * - 5
     - Software disables all lanes while ``ang_ready`` is low and words wait in the queue. Counting them as busy keeps the shared gate open in standby, against the idle-power limit.
     - medium
     - The output queue has its own gate, open only while a word enters or leaves. The shared gate does not count queued words.
     - ``test=idle`` with a full queue and ``ang_ready`` low: passes; idle-power script (see the README for its figure)
   * - 6
     - The history read starts at the dump request and takes eight cycles plus two of latency, so the old terms arrive after the sums need them.
     - medium
     - Each lane prefetches the old terms of its next slot during the previous code period, so they are in registers when the dump is granted. The angle budget is unchanged.
     - ``test=workload`` (about 97 periods a lane, windows past 64 dumps checked bit for bit): passes; ``test=latency`` passes

Four-lane derivative
--------------------

The derivative's plan was reviewed once, from the requirements, the plan and the release's measured figures, in one pass against the budgets. Its figures come from the derivative's layout of commit ``1c26e94``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Clock insertion may exceed 2.7 ns on the larger die. Scaling the release's worst build by the 14% wider die gives 2.86 ns, and a wide cross pushes the lane registers into the corners.
     - high
     - A clock tree is built and routed on the first four-lane placement before the outline is fixed, and must read at most 2.4 ns with margin on the 0.6 ns skew over every sink and the twelve SRAM clock pins at every corner. The lane regions hold the cross at 250 um and the gates stay at the centre.
     - Clock tree trial on the first placement: 2.367 ns and 0.403 ns with a 478 um cross, 2.360 ns and 0.343 ns with the cross at 250 um, which was kept (run record of the four-lane clock tree trial); own insertion and skew check on the final layout, which is that trial's: passes at every corner (0.994 ns and 0.110 ns fast)
   * - D2
     - A chain target of 1,900 flops would be off by about 400.
     - low
     - About 1,495 flops a core chain; the placed-design check takes its targets from the netlist's flop count.
     - Placed-design check: chains of 1,495 flops (0 to 6) and 88 (7), 10,553 scan flops, passes; scan shift simulation through all eight chains of the final netlist: passes, no wrong bit

Speed grade at 130 MHz
----------------------

The speed grade's plan was reviewed once, from the requirements, the plan and the released layouts' figures, in one pass against the budgets. Its figures come from the grade's layout of commit ``73f8641`` (the flow files that every later commit keeps) and its whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The 7.6 ns reset bound fails in scan shift. On the derivative, ``core_rst_n`` runs through the bypass multiplexer and 15 slew buffers over the 1.3 mm root net into the clock gates' enables, -0.130 ns against 7.6 ns, and moving the multiplexer moves the same wire onto the port's net.
     - high
     - The stretch from the multiplexer to the tree's top buffers is a kept chain of four ``sg13g2_buf_16`` over the 1,145 um route, built after global placement.
     - Shift-mode slack from ``core_rst_n`` on the clock-tree databases, by estimate (``scripts/reset_slacks.tcl``): clock gate enables -0.035 ns on the derivative, +1.055 ns on the grade; recovery pins +1.066 ns and +1.912 ns. Sign-off of the grade at 7.6 ns: +1.112 ns at the gate enables and +2.361 ns at the recovery pins (run record of release 1.2)
   * - S2
     - The setup budget came from release 1.0's layout and named one unit, while the derivative's lane mixers and normalizer were known only to be above +0.546 ns.
     - medium
     - Each unit is budgeted from the grade's own timing: a per-unit slack table (``scripts/unit_slacks.py``) of the first placement and of the sign-off at 7.692 ns.
     - First placement of the grade, estimated parasitics and ideal clocks: every unit meets 7.692 ns, the history RAM reads are tightest (+0.184 ns), then lane 3's accumulators (+0.421 ns) and lane 2's code oscillator (+0.438 ns). Sign-off: no endpoint fails, the history RAM reads keep +0.311 ns, the loop unit +0.367 ns, lane 0's mixer +0.434 ns and the normalizer +0.464 ns (run record of release 1.2)
   * - S3
     - The plan gave 5.4 ns of slack on the sample inputs at 8.51 ns, where the ceiling is under 4.8 ns.
     - low
     - The plan states only that the port paths keep more than 1 ns at 7.692 ns.
     - Port paths of the grade's sign-off at 7.692 ns: at least +1.108 ns (``ang_ready`` into the output queue), so more than 1 ns on every port path
