Incheon-QTR integration notes
=============================

These notes are for the chip integrator. The block is a flat hard macro on IHP SG13G2. Release 1.0 has three correlator lanes and six SRAMs, and the four-lane derivative has four lanes and eight SRAMs with the same ports, clocks and resets. Its function, ports and registers are in the specification and the interface description. The sections below describe release 1.0, and the last sections give the derivative's and the speed grade's figures beside the release's. Release 1.3 lays every level out again for the function fixes of the loop unit, normalizer and lane, with the same outline, pins, supplies, modes, chains and views, and with the shift-mode reset rule below. Its sign-off figures are in the run record of release 1.3, and the figures in these notes name the earlier layouts that they were measured on.

Outline and pins
----------------

The die is 2,220 x 1,480 um with the core inset 15 um. Pins sit on the edges by interface, as the final DEF of commit ``ad5a15f`` places them:

=======  =======  ====  ==========================  ===================================================================
Edge     Layer    Pins  Span                        Ports
=======  =======  ====  ==========================  ===================================================================
west     Metal3   51    y = 543 to 935 um           ``core_clk``, ``core_rst_n``, ``smp_valid``, ``smp_data[47:0]``
east     Metal3   66    y = 542 to 936 um           ``ang_valid``, ``ang_ready``, ``ang_data[63:0]``
north    Metal2   87    x = 725 to 1,495 um         ``apb_pclk``, ``apb_presetn`` and the other APB ports, between the two northern history RAMs
south    Metal2   18    x = 743 to 1,477 um         ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
=======  =======  ====  ==========================  ===================================================================

Signals use Metal2 to Metal5 only. The block draws nothing on TopMetal2. The abstract blocks Metal1 to TopMetal1 over the whole die, so the chip routes no signal across the block.

Supplies
--------

``VDD`` and ``VSS`` are pins on TopMetal1 straps, 5 um wide on a 75.6 um pitch, running north to south over the whole core (29 straps of each net). The chip's TopMetal2 straps are expected to run east to west and cross them, with a via array at each crossing of the same net.

The static drop was judged with a TopMetal2 strap of each net every 150 um from y = 75 um (ten feed rows), each feeding every TopMetal1 strap of its net where they cross. With that pitch the whole sign-off run of the layout of commit ``ad5a15f`` gives a worst drop of 0.073% (0.88 mV) at 81.0 mW. The specification allows 3% per rail for the chip and block together, so the block takes under 0.1% and leaves the rest to the chip's grid down to the feed points. A TopMetal2 pitch coarser than 150 um raises the block's share, which must then be judged again. The block draws nothing on TopMetal2, so the chip's straps can run anywhere over it that keeps the kit's TopMetal2 spacing.

Layout checks
-------------

The sign-off of the release layout passes the kit's main DRC decks, LVS against the database, the antenna check and the routing rules, with the two kinds of SRAM as the kit's black boxes. The kit's extra rules, which the sign-off leaves out of a release of this size, passed in a sign-off run of their own on the same layout with no marker. That run takes 3 h 39 min on this die, most of it in the latch-up rule LU.c on one core, so a chip-level run of the extra rules over the merged GDS can take much longer. On the four-lane derivative's layout the extra rules passed too, with no marker, in 6 h 1 min, of which LU.c took 20,932 s on one core. On release 1.3's layouts the extra rules passed with no marker on release 1.0's (3 h 7 min) and on the speed grade's (4 h 35 min); the derivative's new layout has not had them run.

Clocks and timing
-----------------

``core_clk`` (8.51 ns) and ``apb_pclk`` (20 ns) are asynchronous, and both run at 40 ns in scan shift. Port budgets count from the mean clock arrival at the registers, because neighbours are balanced to this block's insertion delay. The constraints are ``constraints/ihp/func.sdc`` and ``constraints/ihp/shift.sdc``.

The figures below are from the layout of commit ``ad5a15f`` (the release layout, run record ``runs/release_1_0.rst``), read by our clock tree check with the whole sign-off run's parasitics over every sink, the nine SRAM clock pins included, with 5% derates. Insertion is the latest sink's arrival, and skew spans every sink, with the flops alone in the last column. The values are the same in both modes.

==========  ======  ================  ==========  ================
Clock       Corner  Insertion (ns)    Skew (ns)   Flop skew (ns)
==========  ======  ================  ==========  ================
core_clk    slow    2.118             0.377       0.171
core_clk    typ     1.322             0.210       0.097
core_clk    fast    0.911             0.146       0.103
apb_pclk    slow    0.496             0.007       0.007
apb_pclk    typ     0.317             0.008       0.008
apb_pclk    fast    0.218             0.008       0.008
==========  ======  ================  ==========  ================

The port budgets count from the mean clock arrival at the registers, which sign-off reads as 1.907, 1.209 and 0.823 ns for ``core_clk`` and 0.469, 0.299 and 0.204 ns for ``apb_pclk`` at the slow, typical and fast corners. A neighbour that launches into or captures from this block should be balanced to these values. The largest skew is between the registers and the history RAMs' clock pins, which the flow moves up the tree so that no RAM clock arrives after its capture registers. Each RAM's read clock arrives before its capture registers, so the read paths keep 1.056 to 1.183 ns (history RAMs) and 2.498 to 2.617 ns (code RAMs) of setup slack at the slow corner.

Resets
------

Both resets are active low and asynchronous at the pins. Each must stay low for at least 8 ``core_clk`` cycles and 4 ``apb_pclk`` cycles, with both clocks running. The core reset's assertion is synchronized too, so it takes effect at the third ``core_clk`` edge.

Inside the block each reset passes a synchronizer on its own clock. The core reset then drives every ``core_clk`` flop through a buffer tree that the flow builds by location, with at most eight loads a buffer (1,177 buffers in 11 levels on the layout of commit ``ad5a15f``). Its root is the synchronizer's scan bypass multiplexer, and its paths are timed as recovery and removal checks in both modes. The APB reset reaches only the 88 ``apb_pclk`` flops. In functional mode the chip's own reset network needs no balancing against these trees, since both resets are asynchronous at the pins.

In scan shift the bypass multiplexers pass each reset straight to the clear pins of its flops, so a release close to a shift edge could leave part of a chain shifted and part not. The tester must therefore release each reset no earlier than a rising edge of its own clock, counted like the port budgets from the mean clock arrival at the registers. Sign-off times this as a removal check at every clear pin that the reset reaches.

Test
----

Full scan with eight chains, ``scan_in[i]`` to ``scan_out[i]``, all shifted on the rising edge with ``scan_en`` high and ``scan_mode`` high. ``scan_mode`` bypasses the reset synchronizers and holds the RAM enables off, and ``scan_en`` is also the clock gates' test enable. Shift runs at 40 ns on both clocks. The chains are stitched by location after the first global placement, so their order follows the layout. On the layout of commit ``ad5a15f`` our scan check traced them in the final netlist and shifted a pattern through each:

=====  ======  =============  =========================================================  ==============================================================
Chain  Flops   Clock          First flop (after ``scan_in``)                             Last flop (before ``scan_out``)
=====  ======  =============  =========================================================  ==============================================================
0      1,174   ``core_clk``   ``g_lane[2].u_lane.prompt_cos[3][14]``                     ``g_lane[2].u_lane.history_capture[24]``
1      1,173   ``core_clk``   ``g_lane[2].u_lane.history_capture[25]``                   ``g_lane[2].u_lane.accumulator[43]``
2      1,173   ``core_clk``   ``g_lane[2].u_lane.accumulator[61]``                       ``g_lane[2].u_lane.accumulator[285]``
3      1,174   ``core_clk``   ``g_lane[2].u_lane.dump_register[283]``                    ``u_loop.u_carrier_divider.remainder[6]``
4      1,173   ``core_clk``   ``u_loop.u_carrier_divider.remainder[1]``                  ``u_loop.carrier_divisor[14]``
5      1,173   ``core_clk``   ``u_loop.u_code_divider.remainder[7]``                     ``u_normalizer.g_unit[2].u_x_divider.remainder[2]``
6      1,173   ``core_clk``   ``u_normalizer.g_unit[2].u_x_divider.remainder[10]``       ``u_normalizer.g_unit[2].u_x_divider.remainder[25]``
7      88      ``apb_pclk``   ``u_apb_bridge.u_acknowledge_sync.u_stage1``               ``u_apb_bridge.prdata[27]``
=====  ======  =============  =========================================================  ==============================================================

The netlist names end in the register suffix that synthesis adds (for example ``$_DFF_PN0_``). All 8,301 flops of the design are on a chain, and the 64 spare flops are on none. A chain crosses no clock domain, so it needs no lockup latch.

``scan_en`` reaches the 8,301 scan flops and the five clock gates through a buffer tree that the flow builds by location, with at most eight loads a buffer (1,416 buffers in 4 levels). It is timed in shift mode only, at 40 ns, and held low by case analysis in functional mode.

Spare cells
-----------

The block holds 640 spare cells for metal-only fixes, in 64 groups of ten spread by cell density (see the plan's section on spare cells for the mix and the reasons). Every spare is named ``spare_AREA_GROUP_INDEX``, and its tie cell and tie net add ``_tie`` and ``_low``. ``INDEX`` 9 is the flop. The areas are the three lane quadrants, the central cross between them and the south-east corner:

=============  ======  ==========  ================================================
Area           Groups  Cells       Holds
=============  ======  ==========  ================================================
``lane0``      12      120         lane 0, north-west quadrant
``lane1``      12      120         lane 1, north-east quadrant
``lane2``      12      120         lane 2, south-west quadrant
``cross``      22      220         loop unit, front end, register file, normalizer
``southeast``  6       60          shared logic in the corner without a lane
total          64      640
=============  ======  ==========  ================================================

Every group has the same mix, one of each cell and two NAND2 gates. ``make final`` writes ``build/ihp/final/spares.txt`` from the final DEF, with the counts by cell and area and every spare's cell and location. On the layout of commit ``87624d7`` half of the logic cells lie within 89 um of a group's centre, 95% within 156 um and all within 433 um (Manhattan), and a group's cells spread over up to 74 um once legalized.

Every input of a spare is tied low and its outputs are open. The exception is the flop's clock, which is a leaf of the ungated ``core_clk`` tree, so a spare flop holds 0 until its data and reset pins are taken. The spare flops are on no scan chain. Spares, ties and tie nets are dont_touch, and the database refuses to disconnect a pin of a dont_touch cell or net, so a fix first clears dont_touch on the spare and its tie net.

A metal-only fix changes only the Metal1 to Metal5 and Via1 to Via4 layers of the delivered GDS. ``make metal-eco`` applies an ECO list (``eco/spare_buffer.eco`` is the demonstration) to the release database and writes the DEF, netlist and GDS into ``build/ihp/metal_eco``, then checks that the DEF's nets carry out exactly the list. ``make signoff-metal-eco`` judges the changed layout, and its frozen check holds the cells, their places, the base layers, pins and outline to the release layout. The new netlist holds the same instances, with the spares' pins moved and each freed tie cell on a net without load, and the pins and outline are unchanged. Integration therefore takes the new GDS and netlist. ``make views`` reads the release database only, so the abstract, timing models and SPEF of an ECO layout are not yet written.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/ihp/views`` and those of the sky130 reference into ``build/sky130/views``. It reads the final database of ``make final`` and the sign-off run of the same layout (``VIEWS_SIGNOFF_RUN``, by default the whole run in ``build/signoff/incheon_qtr``), and ends with its own checks of the files. It fails when any of them fails or cannot run.

=======================================  ==================================================================
File                                     Contents
=======================================  ==================================================================
``incheon_qtr.lef``                      abstract: pins, the 2,220 x 1,480 um outline, and every layer that
                                         the block uses (Metal1 to TopMetal1) blocked over the whole die
``incheon_qtr.gds``                      layout with the SRAM layouts merged, as the flow writes it
``incheon_qtr.v``                        final netlist, as the flow writes it
``incheon_qtr_CORNER.spef``              parasitics extracted for that corner
``incheon_qtr_MODE_CORNER.lib``          timing model, one cell ``incheon_qtr``, library
                                         ``incheon_qtr_MODE_CORNER``
``incheon_qtr_MODE_CORNER.sdc``          constraints of that mode with every value resolved at that corner
=======================================  ==================================================================

MODE is ``func`` (functional) or ``shift`` (scan shift). The three corners are those of the PDK's libraries. The SRAMs have no fast view at -40 C, so their -55 C view is used.

================  ===========================  ===========================  ===================
CORNER            Cell library                 SRAM library                 Capacitance factor
================  ===========================  ===========================  ===================
slow_1p08V_125C   slow_1p08V_125C              slow_1p08V_125C              1.12
typ_1p20V_25C     typ_1p20V_25C                typ_1p20V_25C                1.00
fast_1p32V_m40C   fast_1p32V_m40C              fast_1p32V_m55C              0.88
================  ===========================  ===========================  ===================

The cell libraries are the flow platform's copies (revision 0.1.3), which the layout and the sign-off timing use. The PDK's own ``libs.ref`` copy is revision 0.1.4, whose cells are 2 to 3% slower at the slow corner. The chip must time the block with the same revision as its own cells, and we checked the models only against 0.1.3.

How they are made
~~~~~~~~~~~~~~~~~

The abstract comes from ``flow/ihp/abstract.tcl``. The SPEF of each corner is the sign-off run's own extraction of the same layout, with the capacitance factor above in its unit line, and the timing models are written from it.

Each timing model comes from ``flow/ihp/timing_model.tcl`` in a session of its own, with only that corner's libraries loaded, because with several corners in one session the fast model can take the slow corner's clock-to-output delays and hide hold misses at the top. The session reads the mode's constraints (``constraints/ihp/func.sdc`` or ``shift.sdc``) after the clock tree is marked as built, so port budgets count from the mean clock arrival at the registers as in sign-off. It reads them without their ``set_driving_cell`` line. With the driver in, every arc of the model would include the ``sg13g2_buf_4`` at the port, and the chip's own drivers would then be counted twice. The committed files are unchanged, so sign-off and the flow read the driver.

Model contents
~~~~~~~~~~~~~~

* Every data input has a setup and a hold arc, and every output a clock-to-output arc, on its interface clock, in both modes.
* ``core_rst_n`` and ``apb_presetn`` have a setup arc only in ``func``, because their hold check is false there. In ``shift`` each also has a hold arc on its own clock for its removal checks, and one on the other clock, because the model leaves out the hold false paths between the clocks.
* ``scan_en`` and ``scan_mode`` have no arcs, because they are held by case analysis in each mode (low in ``func``, high in ``shift``).
* ``apb_paddr[1:0]`` have no arcs because no logic reads them, and ``ang_data[63]`` is marked as a constant 0.
* Path exceptions with ``-to`` are left out of the model. In both modes these are only the bounds on the crossings between ``core_clk`` and ``apb_pclk`` inside the block, so no port arc changes but the resets' hold arcs on the other clock in ``shift``.
* The delays are late, with the 5% derate in them. Every cell and net of a clock-to-output path carries the same derate, so the early delay is the late one times 0.95/1.05. At the top, give the instance ``set_timing_derate -late -cell_delay 1.0`` and ``-early -cell_delay 0.904762``.

Constraints that stand alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints source a helper of the sign-off installation for the mean clock arrival, which the chip team does not have. ``flow/ihp/constraints.tcl`` reads the mode's constraints as sign-off does (driver included, tree built, clocks propagated) on the final database and the corner's SPEF, and writes them back with ``write_sdc``. ``flow/ihp/constraints.py`` then adds what ``write_sdc`` drops:

* the written reason of each exception and case analysis, copied from the comment above it in the project's file (the script fails when an exception has none)
* the mean clock arrival at the registers for each clock (``# mean_clock_arrival``)
* the early and late arrival at each register pin that a port delay names as ``-reference_pin`` (``# reference_arrival``)

The result names no file and no procedure. Clocks, uncertainty, derates, drivers, loads, case analysis, exceptions and every port delay with its reference pin are written out as values. With the netlist and SPEF, the file is read as it stands. With the timing model, which has no inner pins, each port delay is moved from its reference pin to the clock edge at the block pin: an input delay grows by the pin's late arrival for ``-max`` and its early arrival for ``-min``, and an output delay shrinks by the early arrival for ``-max`` and the late one for ``-min``. The top-level read below does exactly this.

Note that the reference pin is chosen on the views' own extraction, and sign-off chooses it on its own. Read with sign-off's parasitics, the resolved functional file at the slow corner gives the same worst slacks as the project's file (+0.378 ns setup, +0.295 ns hold), but single ports differ by up to 0.09 ns because the two reference registers differ in their early and late arrivals.

Checks
~~~~~~

``checks/views.py`` fails with a one-line reason unless all of the following hold, for each mode:

* the LEF pins equal the netlist ports in name and direction, and the LEF size equals the die in ``flow/ihp/config.mk``
* each Liberty file has exactly one cell with every port in the netlist's direction
* the arcs listed above are present in every corner
* every ``core_clk`` clock-to-output delay is smaller at the fast corner than at the slow one

``checks/top_read.py`` then reads the views as an integrator would, once for each mode and corner. It writes a top with one instance of the block and the block's ports, reads the technology LEF, the abstract, the corner's model and that netlist, and applies the resolved constraints from outside as described above. It compares the worst setup and hold slack at each port with the sign-off run's, which ``checks/port_slacks.tcl`` reads from the same layout with sign-off's parasitics and the committed constraints. It fails on a port that sign-off times and the model does not (a missing arc), on one that only the top times, and on a port whose slack at the top is more than 0.17 ns (2% of the core period) above sign-off's. A port that reads less slack at the top is safe, and beyond 0.17 ns it is counted in the summary. The clocks and the two resets are left out, because the resets' bound ignores clock latency, which no Liberty arc can express. Time those two ports with the netlist and the resolved constraints.

``make check-selftest`` runs both on a small generated block: ``views.py`` once good, once with a port missing from the fast model and once with the fast corner slower than the slow one, and ``top_read.py`` once good, once against a sign-off slack 0.5 ns below the model's and once with a model whose output has no arc.

Figures
~~~~~~~

The figures below are from ``make views`` on the release layout (clean checkout of commit ``36eb736``, four threads, 85 s), against the whole sign-off run of the same checkout, whose parasitics the views now take. Worst slack in each model's session against sign-off:

================  ================  ================  ================  ================
Mode and corner   Model setup (ns)  Sign-off setup    Model hold (ns)   Sign-off hold
================  ================  ================  ================  ================
func, slow        +0.168            +0.168            +0.158            +0.243
func, typical     +2.913            +2.895            +0.093            +0.133
func, fast        +3.602            +3.592            +0.047            +0.060
shift, slow       +1.647            +1.493            +0.158            +0.243
shift, typical    +4.270            +4.184            +0.093            +0.133
shift, fast       +5.729            +5.682            +0.047            +0.067
================  ================  ================  ================  ================

These are internal slacks. The model sessions leave the recovery and removal checks off, which sign-off turns on, so the shift mode's worst setup is a different path on each side.

Slack at the ports, top-level read against sign-off (top minus sign-off, over the 218 ports other than the clocks and resets). Both modes give the same differences, because the same paths reach the ports:

================  ===================  ==================  ==================  ==================
Corner            Input setup (ns)     Input hold (ns)     Output setup (ns)   Output hold (ns)
================  ===================  ==================  ==================  ==================
slow              -0.007 to +0.007     -0.008 to +0.005    -0.018 to +0.088    -0.255 to -0.066
typical           -0.005 to +0.006     -0.007 to +0.003    -0.002 to +0.058    -0.107 to -0.039
fast              -0.004 to +0.005     -0.006 to +0.003    +0.008 to +0.031    -0.075 to -0.024
================  ===================  ==================  ==================  ==================

Every port is within the 0.17 ns bound on the unsafe side. Two differences remain:

* Output setup reads up to 0.088 ns more slack at the top (``scan_out[0]`` at the slow corner). About 0.06 ns of such a difference is the slower edge that the port's driver gives the first tree buffer in the layout, which the model, written with an ideal edge at ``core_clk``, does not see. With our own extraction the same read gave up to 0.105 ns, and on the derivative 0.195 ns (see Parasitics below).
* Output hold reads up to 0.255 ns less slack at the top (``scan_out[3]`` at the slow corner, 18 ports beyond 0.17 ns). Sign-off gives back the clock reconvergence pessimism of the tree shared by the launching register and the reference register, which a model cannot carry. This side is safe.

The slow functional model once read +0.084 ns of setup slack where sign-off read +0.379 ns (layout of commit ``1c3d8fa``, the same slacks as ``98a5d54``). The worst path was the same on both sides (``g_lane[1].u_lane.arrival_valid`` to ``prompt_cos[1][18]``). We took the causes apart by timing that layout with one change at a time:

====================================================  =================  ===============
Session                                               Setup slack (ns)   Hold slack (ns)
====================================================  =================  ===============
sign-off's parasitics, constraints with driver        +0.378             +0.295
the same without the driver                           +0.378             +0.236
the same with the PDK's cell library (0.1.4)          +0.117             +0.189
views' parasitics, platform library, no driver        +0.329             +0.243
====================================================  =================  ===============

The library revision cost 0.26 ns on that path, every cell 2 to 3% slower, and the views' own extraction 0.05 ns. The driver changes only hold. Clock latency and derates are the same on both sides, and the path set is the same. The views now use the platform's libraries, and on the release layout the slow model reads 0.017 ns less setup slack than sign-off.

Parasitics
~~~~~~~~~~

The handed-over SPEF is the sign-off's, so the chip reads the parasitics that the block was signed off with. Until the four-lane derivative, the views came from an extraction of our own from the flow's database, with the same rules. On the derivative that extraction gave the models' ``scan_out[7]`` 0.195 ns more setup slack at a top than the sign-off, past the check's 0.17 ns bound. The net behind it runs about 1.6 mm from the APB bridge to the south edge through two small inverters, and two causes added up. The flow's database holds a tenth of each via's resistance in the technology LEF (2 ohm for Via1, where the sign-off sets 20), which accounted for 0.013 ns, and our extraction read 3 to 5% less capacitance on those nets than the sign-off's extraction from the DEF, which accounted for the rest of the flat difference (0.073 ns at the port). With the sign-off's files the same port reads 0.125 ns above the sign-off at the top, which is the part that the model itself adds.

Sky130 reference
~~~~~~~~~~~~~~~~

``make views-sky130`` (also part of ``make views``) writes the synthesized reference netlist ``incheon_qtr_sky130.v`` and ``incheon_qtr_sky130_func_ss_100C_1v60.sdc``, which ``flow/ihp/constraints.tcl`` and ``constraints.py`` write from ``constraints/sky130/func.sdc`` on that netlist. The reference has no clock tree, so its port delays count from the ideal clock edge and the file names no reference pin.

=============================================  ===================================================================
What holds                                     Run that showed it (synthesized netlist of the release, ``ad5a15f``)
=============================================  ===================================================================
No unresolved instance                         ``scripts/check_resolved.py`` in ``make views-sky130``: 41,017
                                               instances, all resolved; sign-off's size check: 2 of 2 passed
Every constraint matches an object             sign-off ``--early`` on the synthesized netlist (``make early``,
                                               run by CI): sdc, constrained and exceptions pass
The bench passes on the netlist                sign-off's gate-level check in the whole reference run: all ten
                                               bench runs pass on the synthesized netlist from three random
                                               starts and from all ones (10 of 11 items, the eleventh is the
                                               final netlist, which the reference does not have and which
                                               stays a pending row)
=============================================  ===================================================================

Four-lane derivative
--------------------

The derivative (``incheon_qtr_four_lane``) is built with ``make LEVEL=four_lane final`` into ``build/ihp_four_lane`` and its views with ``make LEVEL=four_lane views-level`` into ``build/ihp_four_lane/views``. The module, port list, pin layers, supplies, modes and constraints are those of release 1.0, so a chip can take either. Its figures come from the layout built by the flow files of commit ``1c26e94`` and its whole sign-off run.

======================  ==============================  ==============================
Item                    Release 1.0                     Four-lane derivative
======================  ==============================  ==============================
die                     2,220 x 1,480 um                2,535 x 1,690 um
SRAMs                   6                               8
west pins (Metal3)      y = 543 to 935 um               y = 649 to 1,041 um
east pins (Metal3)      y = 542 to 936 um               y = 648 to 1,042 um
north pins (Metal2)     x = 725 to 1,495 um             x = 727 to 1,808 um
south pins (Metal2)     x = 743 to 1,477 um             x = 751 to 1,784 um
TopMetal1 straps        29 of each net                  33 of each net
static drop             0.073% at 81.0 mW               0.085% (1.02 mV) at 105.7 mW
spare cells             640 in 64 groups                840 in 84 groups
scan chains 0 to 6      1,173 or 1,174 flops            1,495 flops
scan chain 7            88 flops                        88 flops
core reset tree         1,177 buffers, 11 levels        2,361 buffers, 21 levels
======================  ==============================  ==============================

The pins sit on the same edges and in the same order as in release 1.0, each group centred on its edge's free span. The drop was judged with the same TopMetal2 pitch of 150 um, from y = 75 um to 1,575 um (eleven feed rows).

The clock figures are read by our clock tree check with the derivative's sign-off parasitics over every sink, the twelve SRAM clock pins included. The mean arrivals at the registers, from which the port budgets count, are the sign-off's.

==========  ======  ==============  ==========  ================  ==============
Clock       Corner  Insertion (ns)  Skew (ns)   Flop skew (ns)    Mean arrival
==========  ======  ==============  ==========  ================  ==============
core_clk    slow    2.360           0.343       0.206             2.127
core_clk    typ     1.477           0.190       0.114             1.351
core_clk    fast    0.994           0.110       0.100             0.919
apb_pclk    slow    0.505           0.004       0.004             0.480
apb_pclk    typ     0.317           0.003       0.003             0.301
apb_pclk    fast    0.213           0.003       0.003             0.202
==========  ======  ==============  ==========  ================  ==============

Each RAM's read clock arrives before its capture registers, and the read paths keep 1.102 to 1.203 ns (history RAMs) and 2.485 to 2.677 ns (code RAMs) of setup slack at the slow corner.

The spare groups are spread by cell density over the four lane quadrants and the cross, with the same names and mix as in release 1.0:

=============  ======  ==========
Area           Groups  Cells
=============  ======  ==========
``lane0``      11      110
``lane1``      14      140
``lane2``      12      120
``lane3``      13      130
``cross``      34      340
total          84      840
=============  ======  ==========

The derivative's views pass the same checks as release 1.0's. At the top-level read every port stays within 0.125 ns of the sign-off on the unsafe side (``scan_out[5]`` setup at the slow corner), and output hold reads up to 0.223 ns less slack at the top, the safe side, for the reason given below.

The derivative's sky130 reference (``incheon_qtr_sky130_four_lane``) is synthesized only, like release 1.0's, and its netlist and resolved constraints are written to ``build/sky130_four_lane/views``.


Speed grade at 130 MHz
----------------------

The speed grade (``incheon_qtr_four_lane_130``) is built with ``make LEVEL=four_lane_130 final`` into ``build/ihp_four_lane_130`` and its views with ``make LEVEL=four_lane_130 views-level`` into ``build/ihp_four_lane_130/views``. It takes release 1.1's place on the chip: its abstract equals the derivative's in size, pins and obstructions, which our footprint check compares, and the module, port list, pin layers, supplies, spare groups, scan chains and modes are the same. Its figures come from the layout built by the flow files of commit ``73f8641`` and its whole sign-off run.

When the chip swaps release 1.1 for the grade it changes the following and nothing in the floorplan:

======================  ==============================  ==============================
Item                    Release 1.1                     Speed grade
======================  ==============================  ==============================
``core_clk`` period     8.51 ns                         7.692 ns (130 MHz)
crossing, reset bound   8.5 ns                          7.6 ns, in both modes
transition limits       the libraries'                  1.0 ns on data pins, 0.5 ns on clock pins (slow)
constraints             ``constraints/ihp``             ``constraints/ihp_four_lane_130``
insertion, slow         2.360 ns (mean 2.127 ns)        2.348 ns (mean 2.106 ns)
insertion, typical      1.477 ns (mean 1.351 ns)        1.457 ns (mean 1.337 ns)
insertion, fast         0.994 ns (mean 0.919 ns)        0.976 ns (mean 0.907 ns)
full-load power         105.7 mW                        108.5 mW
static drop             0.085% (1.02 mV)                0.083% (1.00 mV)
core reset root         15 repair buffers               4 kept ``sg13g2_buf_16``
======================  ==============================  ==============================

The port budgets are release 1.1's (3.8 ns into ``smp_*``, 3.4 ns on ``ang_*``, 8 ns on ``apb_*``, 10 ns in scan shift), and they still count from the mean clock arrival at the registers. ``apb_pclk`` keeps 20 ns, and both clocks run at 40 ns in scan shift. The grade's views pass the same checks as the other levels', with the top-level read's bound at 2% of the grade's period (0.154 ns). Every port stays within 0.141 ns of sign-off on the unsafe side (``scan_out[6]`` setup at the slow corner). The ``scan_mode`` and ``scan_en`` ports now each drive one kept ``sg13g2_buf_16`` at the pin, so the chip sees one buffer input on each.
