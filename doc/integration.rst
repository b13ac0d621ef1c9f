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

The figures below are from the routed trial layout on the 2,250 x 1,500 um die (run record ``runs/signoff_final_layout.rst``), over every sink including the SRAM clock pins, with 5% derates:

==========  ======  ================  ==========
Clock       Corner  Insertion (ns)    Skew (ns)
==========  ======  ================  ==========
core_clk    slow    2.29              0.42
core_clk    fast    0.94              0.17
apb_pclk    slow    0.43              0.01
==========  ======  ================  ==========

Resets
------

Both resets are active low and asynchronous at the pins. Each must stay low for at least 8 ``core_clk`` cycles and 4 ``apb_pclk`` cycles, with both clocks running. The core reset's assertion is synchronized too, so it takes effect at the third ``core_clk`` edge.

Test
----

Full scan with eight chains: chains 0 to 6 hold the ``core_clk`` flops (1,165 or 1,164 each) and chain 7 the 88 ``apb_pclk`` flops, ``scan_in[i]`` to ``scan_out[i]``. ``scan_mode`` bypasses the reset synchronizers and holds the RAM enables off. ``scan_en`` is the clock gates' test enable.

Hand-off views
--------------

``make final`` builds the GDS (SRAM layouts merged), the final netlist and the DEF under ``build/ihp/final``, and the sign-off run writes the extracted SPEF of each corner. The block's LEF abstract and Liberty timing model are not built yet.
