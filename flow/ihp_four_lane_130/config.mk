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

# PORT BUFFERS
# The released hooks, then kept port buffers and a scan_mode tree
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/ihp_four_lane_130/global_place.tcl
