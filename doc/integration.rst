Incheon-QTR integration notes
=============================

These notes are for the chip integrator. The block is a flat hard macro on IHP SG13G2 with three correlator lanes and six SRAMs. Its function, ports and registers are in the specification and the interface description.

Outline and pins
----------------

The die is 2,220 x 1,480 um with the core inset 15 um. Pins sit on the edges by interface:

=======  ============================================================================
Edge     Pins
=======  ============================================================================
west     ``core_clk``, ``core_rst_n``, ``smp_valid``, ``smp_data`` (middle 400 um)
east     ``ang_valid``, ``ang_data``, ``ang_ready`` (middle 400 um)
north    APB pins, between the two northern history RAMs
south    ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
=======  ============================================================================

Signals use Metal2 to Metal5 only. The block draws nothing on TopMetal2.

Supplies
--------

``VDD`` and ``VSS`` are pins on TopMetal1 straps, 5 um wide on a 75.6 um pitch, running north to south over the whole core. The chip's TopMetal2 straps are expected to run east to west and cross them. The static drop was judged with a TopMetal2 strap every 150 um from y = 75 um, each feeding every TopMetal1 strap of its net where they cross. A coarser strap pitch raises the drop, and the block's share of the chip's drop budget must then be checked again.

Clocks and timing
-----------------

``core_clk`` (8.51 ns) and ``apb_pclk`` (20 ns) are asynchronous, and both run at 40 ns in scan shift. Port budgets count from the mean clock arrival at the registers, because neighbours are balanced to this block's insertion delay. The constraints are ``constraints/ihp/func.sdc`` and ``constraints/ihp/shift.sdc``.

The figures below are from the signed-off layout of commit ``98a5d54`` (run record ``runs/signoff_pass.rst``), read with the sign-off run's parasitics over every sink including the SRAM clock pins, with 5% derates:

==========  ======  ================  ==========
Clock       Corner  Insertion (ns)    Skew (ns)
==========  ======  ================  ==========
core_clk    slow    1.97              0.19
core_clk    fast    0.87              0.08
apb_pclk    slow    0.51              0.01
==========  ======  ================  ==========

Sign-off's own figures on that layout are a mean register arrival of 1.81 ns for ``core_clk`` and 0.48 ns for ``apb_pclk`` at the slow corner, and a register skew of 0.11 ns. Each RAM's read clock arrives 0.12 to 0.13 ns before its capture registers, so the read paths keep 1.01 to 1.09 ns (history RAMs) and 2.53 to 2.56 ns (code RAMs) of setup slack at the slow corner.

Resets
------

Both resets are active low and asynchronous at the pins. Each must stay low for at least 8 ``core_clk`` cycles and 4 ``apb_pclk`` cycles, with both clocks running. The core reset's assertion is synchronized too, so it takes effect at the third ``core_clk`` edge.

Test
----

Full scan with eight chains: chains 0 to 6 hold the ``core_clk`` flops (1,173 or 1,174 each) and chain 7 the 88 ``apb_pclk`` flops, ``scan_in[i]`` to ``scan_out[i]``. ``scan_mode`` bypasses the reset synchronizers and holds the RAM enables off. ``scan_en`` is the clock gates' test enable.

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

The abstract comes from ``flow/ihp/abstract.tcl``. ``flow/ihp/extract.tcl`` extracts the routed database once with the platform's rules and writes one SPEF for each corner. The kit has a single set of extraction rules, so the capacitance unit of each file is scaled by the factor above, as the sign-off timing does for its maximum and minimum RC. Resistance is left nominal.

Each timing model comes from ``flow/ihp/timing_model.tcl`` in a session of its own, with only that corner's libraries loaded, because with several corners in one session the fast model can take the slow corner's clock-to-output delays and hide hold misses at the top. The session reads the mode's constraints (``constraints/ihp/func.sdc`` or ``shift.sdc``) after the clock tree is marked as built, so port budgets count from the mean clock arrival at the registers as in sign-off. It reads them without their ``set_driving_cell`` line. With the driver in, every arc of the model would include the ``sg13g2_buf_4`` at the port, and the chip's own drivers would then be counted twice. The committed files are unchanged, so sign-off and the flow read the driver.

Model contents
~~~~~~~~~~~~~~

* Every data input has a setup and a hold arc, and every output a clock-to-output arc, on its interface clock, in both modes.
* ``core_rst_n`` and ``apb_presetn`` have a setup arc only, because their hold check is false.
* ``scan_en`` and ``scan_mode`` have no arcs, because they are held by case analysis in each mode (low in ``func``, high in ``shift``).
* ``apb_paddr[1:0]`` have no arcs because no logic reads them, and ``ang_data[63]`` is marked as a constant 0.
* Path exceptions with ``-to`` are left out of the model. In both modes these are only the bounds on the crossings between ``core_clk`` and ``apb_pclk`` inside the block, so no port arc changes.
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

The figures below are from the layout of commit ``1c3d8fa`` (routed at four threads, the same setup and hold slack as the signed-off layout of ``98a5d54``) and the views' scripts of commit ``f537f04``. The sign-off figures are from ``signoff run signoff/incheon_qtr.toml --only slack`` on that layout. ``make views`` took 1.5 minutes on four threads.

Until ``f537f04`` the slow functional session read +0.084 ns of setup slack where sign-off read +0.379 ns. The worst path is the same on both sides (``g_lane[1].u_lane.arrival_valid`` to ``prompt_cos[1][18]``). We took the causes apart by timing that layout with one change at a time:

====================================================  =================  ===============
Session                                               Setup slack (ns)   Hold slack (ns)
====================================================  =================  ===============
sign-off's parasitics, constraints with driver        +0.378             +0.295
the same without the driver                           +0.378             +0.236
the same with the PDK's cell library (0.1.4)          +0.117             +0.189
views' parasitics, platform library, no driver        +0.329             +0.243
====================================================  =================  ===============

The library revision costs 0.26 ns on that path, every cell 2 to 3% slower, and the views' own extraction 0.05 ns. The driver changes only hold. Clock latency and derates are the same on both sides, and the path set is the same. The views now use the platform's libraries. The remaining 0.05 ns comes from the router's own extraction (see Parasitics below), and is on the safe side.

Worst slack in each model's session against the sign-off run:

================  ================  ================  ================  ================
Mode and corner   Model setup (ns)  Sign-off setup    Model hold (ns)   Sign-off hold
================  ================  ================  ================  ================
func, slow        +0.329            +0.379            +0.243            +0.295
func, typical     +2.934            +2.877            +0.143            +0.169
func, fast        +3.616            +3.563            +0.074            +0.068
shift, slow       +1.342            +1.093            +0.243            +0.315
shift, typical    +4.189            +3.984            +0.143            +0.173
shift, fast       +5.767            +5.594            +0.080            +0.087
================  ================  ================  ================  ================

These are internal slacks. The model sessions leave the recovery and removal checks off, which sign-off turns on, so the shift mode's worst setup is a different path on each side.

Slack at the ports, top-level read against sign-off (top minus sign-off, over 213 ports without the clocks and resets):

================  ===================  ==================  ==================  ==================
Corner            Input setup (ns)     Input hold (ns)     Output setup (ns)   Output hold (ns)
================  ===================  ==================  ==================  ==================
slow              -0.022 to +0.074     -0.061 to +0.016    +0.029 to +0.129    -0.183 to -0.039
typical           -0.011 to +0.072     within +0.011       up to +0.072        down to -0.109
fast              -0.002 to +0.050     within +0.008       up to +0.050        down to -0.070
================  ===================  ==================  ==================  ==================

Both modes give the same differences, because the same paths reach the ports. Every port is within the 0.17 ns bound on the unsafe side. Two differences remain:

* Output setup reads up to 0.13 ns more slack at the top (``scan_out[7]`` and ``scan_out[0]`` at the slow corner). For ``ang_data[5]`` the top reads the output 2.69 ns after the clock port, the model's own session 2.69 ns, and sign-off 2.83 ns. About 0.06 ns of that is the slower edge that the port's driver gives the first tree buffer in the layout, which the model, written with an ideal edge at ``core_clk``, does not see. We have not traced the rest.
* Output hold reads up to 0.18 ns less slack at the top (``scan_out[0]`` at the slow corner). Sign-off gives back the clock reconvergence pessimism of the tree shared by the launching register and the reference register, which a model cannot carry. This side is safe.

Parasitics
~~~~~~~~~~

``scripts/spef_capacitance.py`` compares the total capacitance of each net in the slow SPEF handed over with sign-off's slow extraction of the same layout (``1c3d8fa``). Over all 63,800 nets the handed-over file holds 851,888 fF and sign-off's 839,366 fF (+1.5%). The eight largest nets:

===========  ======================  ===================  ============
Net          Handed over (fF)        Sign-off (fF)        Difference
===========  ======================  ===================  ============
scan_en      466.6                   473.2                -1.4%
scan_mode    441.2                   453.3                -2.7%
_3322_       436.9                   442.2                -1.2%
_3246_       431.8                   434.6                -0.7%
net5641      425.9                   429.9                -0.9%
net3361      406.6                   406.5                +0.0%
_3331_       398.8                   403.4                -1.1%
_3332_       396.2                   402.0                -1.4%
===========  ======================  ===================  ============

The router's extraction keeps capacitance between nets as couplings, and sign-off's gives the same nets couplings of zero. Its largest nets hold 1 to 3% less total capacitance and its whole file 1.5% more. Its files are about 100 MB against sign-off's 77 MB.

Sky130 reference
~~~~~~~~~~~~~~~~

``make views-sky130`` (also part of ``make views``) writes the synthesized reference netlist ``incheon_qtr_sky130.v`` and ``incheon_qtr_sky130_func_ss_100C_1v60.sdc``, which ``flow/ihp/constraints.tcl`` and ``constraints.py`` write from ``constraints/sky130/func.sdc`` on that netlist. The reference has no clock tree, so its port delays count from the ideal clock edge and the file names no reference pin.

=============================================  ===================================================================
What holds                                     Run that showed it (netlist of ``1c3d8fa``)
=============================================  ===================================================================
No unresolved instance                         ``scripts/check_resolved.py`` in ``make views-sky130``: 41,017
                                               instances, all resolved; sign-off ``--only size``: 2 of 2 passed
Every constraint matches an object             sign-off ``--early`` on the synthesized netlist: sdc 13 of 13,
                                               constrained 12 of 12, exceptions 3 of 3 passed
The bench passes on the netlist                sign-off ``--only gatesim``: all nine bench runs pass on the
                                               synthesized netlist from three random starts and from all ones
                                               (9 of 10 items, the tenth is the final netlist, which the
                                               reference does not have and which stays a pending row)
=============================================  ===================================================================
