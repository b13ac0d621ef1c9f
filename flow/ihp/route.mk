# GLOBAL ROUTE
# Layer adjustments by layer, and antenna repair after global routing and again after detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# DETAILED ROUTE
# Fill cells go in before detailed routing, so the router sees their rails. Decap cells are left out, since their
# Metal1 breaks the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/fill_cells.tcl

# FINISH
# Metal density fill is left to chip integration, which fills the whole die at once.
export USE_FILL = 0
