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

``make views`` writes the views of the routed block into ``build/ihp/views``. It reads the final database of ``make final`` and ends with its own check of the files.

=====================================  ====================================================================
File                                   Contents
=====================================  ====================================================================
``incheon_qtr.lef``                    abstract: pins, the 2,220 x 1,480 um outline, and every layer that
                                       the block uses (Metal1 to TopMetal1) blocked over the whole die
``incheon_qtr.gds``                    layout with the SRAM layouts merged, as the flow writes it
``incheon_qtr.v``                      final netlist, as the flow writes it
``incheon_qtr_CORNER.lib``             timing model, one cell ``incheon_qtr``, library ``incheon_qtr_CORNER``
``incheon_qtr_CORNER.spef``            parasitics extracted for that corner
``incheon_qtr_CORNER.sdc``             functional constraints as that corner's session read them
=====================================  ====================================================================

The three corners are those of the PDK's libraries. The SRAMs have no fast view at -40 C, so their -55 C view is used.

================  ===========================  ===========================  ===================
CORNER            Cell library                 SRAM library                 Capacitance factor
================  ===========================  ===========================  ===================
slow_1p08V_125C   slow_1p08V_125C              slow_1p08V_125C              1.12
typ_1p20V_25C     typ_1p20V_25C                typ_1p20V_25C                1.00
fast_1p32V_m40C   fast_1p32V_m40C              fast_1p32V_m55C              0.88
================  ===========================  ===========================  ===================

How they are made
~~~~~~~~~~~~~~~~~

The abstract comes from ``flow/ihp/abstract.tcl`` and each corner from ``flow/ihp/timing_model.tcl``, both run by the router. We run every corner in a session of its own with only that corner's libraries loaded, because with several corners in one session the fast model can take the slow corner's clock-to-output delays and hide hold misses at the top.

In each session the routed database is extracted with the platform's rules and written as SPEF, which is then read back for timing. The kit has a single set of extraction rules, so the capacitance unit of the SPEF is scaled by the factor above, as the sign-off timing does for its maximum and minimum RC. Resistance is left nominal.

The constraints are ``constraints/ihp/func.sdc``, read after the clock tree is marked as built, so port budgets count from the mean clock arrival at the registers as in sign-off. The session reads them without their ``set_driving_cell`` line. With the driver in, every arc of the model would include the ``sg13g2_buf_4`` at the port, and the chip's own drivers would then be counted twice. The committed file itself is unchanged, so sign-off and the flow read the driver.

Model contents
~~~~~~~~~~~~~~

* Every data input has a setup and a hold arc, and every output a clock-to-output arc, on its interface clock.
* ``core_rst_n`` and ``apb_presetn`` have a setup arc only, because their hold check is false.
* ``scan_en`` and ``scan_mode`` have no arcs, because they are held low by case analysis in functional mode. Scan shift is not modelled.
* ``apb_paddr[1:0]`` have no arcs because no logic reads them, and ``ang_data[63]`` is marked as a constant 0.
* Path exceptions with ``-to`` are left out of the model. In the functional constraints these are only the bounds on the crossings between ``core_clk`` and ``apb_pclk`` inside the block, so no port arc changes.

Check
~~~~~

``checks/views.py`` fails with a one-line reason unless all of the following hold:

* the LEF pins equal the netlist ports in name and direction, and the LEF size equals the die in ``flow/ihp/config.mk``
* each Liberty file has exactly one cell with every port in the netlist's direction
* the arcs listed above are present in every corner
* every ``core_clk`` clock-to-output delay is smaller at the fast corner than at the slow one

``make check-selftest`` runs it on a small generated block, once good, once with a port missing from the fast model and once with the fast corner slower than the slow one.

Figures
~~~~~~~

On the routed database of commit ``98a5d54`` the target took under two minutes on two threads. The worst slacks are from each corner's session with the views' constraints, and the delays are the largest ``core_clk`` clock-to-output values of each model.

================  ==================  =================  =============================
Corner            Setup slack (ns)    Hold slack (ns)    Clock-to-output, max (ns)
================  ==================  =================  =============================
slow_1p08V_125C   +0.084              +0.203             4.573
typ_1p20V_25C     +2.827              +0.111             2.906
fast_1p32V_m40C   +3.532              +0.055             1.917
================  ==================  =================  =============================

The slow session's setup slack (+0.084 ns) reads lower than sign-off's on the same layout (+0.379 ns), and we have not traced the difference, so the slow model may be pessimistic for setup at the top. We have not compared the SPEF files with sign-off's, and no top level has read the views yet.
