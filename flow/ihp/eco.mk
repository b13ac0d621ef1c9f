# ECO
# The ECO takes the place of the fill step, which only copies the routed database while metal fill is left to chip
# integration. The finish stage and the GDS then start from the repaired database.
export POST_DENSITY_FILL_TCL = $(FLOW_CONFIG_DIR)/eco.tcl

# The ECO times the extracted routing with sign-off's capacitance factors and derates, which the margins of the
# earlier stages stand in for, so its own margins only cover what remains between the two timers.
export QTR_ECO_CAPACITANCE = slow 1.12 fast 0.88
export QTR_ECO_SETUP_MARGIN = 0.05
export QTR_ECO_HOLD_MARGIN = 0.02
export QTR_ECO_SLEW_MARGIN = 5
export QTR_ECO_CAP_MARGIN = 5

# The cut layers take sign-off's resistance, in ohms, where the technology LEF holds about a tenth of it
export QTR_ECO_CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export QTR_ECO_FILL_CELLS = $(FILL_CELLS)
