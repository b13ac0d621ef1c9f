# SPEED GRADE AT 130 MHZ
# The derivative's settings, outline, pins, macros and grid, with the grade's constraints and its own cross width and
# reset root. The footprint check compares the grade's abstract with the derivative's.
include $(dir $(lastword $(MAKEFILE_LIST)))../ihp_four_lane/config.mk

# CONSTRAINTS
# Derived from the released ones by scripts/grade_constraints.py
export SDC_FILE = $(PROJECT_DIR)/constraints/ihp_four_lane_130/func.sdc

# LANE REGIONS
# The cross that the density rule gives for four lanes. The derivative's clock trial on this outline read 0.060 ns
# more skew with it than with the 250 um cross (0.403 against 0.343 ns, within the 0.6 ns limit), and the derivative's
# ECO stage kept 0.38 ns more setup slack with it, with 6 tracks of global routing overflow against 35.
export QTR_CROSS_WIDTH = 478

# CORE RESET ROOT
# The released hooks, then the root of the core reset tree as a kept chain of strong repeaters about 330 um apart
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/ihp_four_lane_130/global_place.tcl
export QTR_RESET_REPEATER = sg13g2_buf_16
export QTR_RESET_REPEATER_PITCH = 330

# ECO
# The ECO's extraction takes sign-off's resistance for each cut layer, in ohms, in place of the technology LEF's
export QTR_ECO_CUT_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
