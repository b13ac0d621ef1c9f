# FOUR-LANE DERIVATIVE
# The release's settings and hook scripts, with the derivative's own outline and spare count. The hooks find the
# lanes, RAMs and regions by query, so they serve four lanes unchanged.
include $(dir $(lastword $(MAKEFILE_LIST)))../ihp/config.mk

# FLOORPLAN
# A 3:2 die at 52% utilization of cells and macros over the core, derived in the specification's floorplan section
export DIE_AREA = 0 0 2535 1690
export CORE_AREA = 15 15 2520 1675

# SPARE CELLS
# About 1% of the cell count, in groups of ten
export QTR_SPARE_GROUPS = 84

# LANE REGIONS
# The cross between the lane regions is held at the release's width, so that the lane registers stay near the clock
# gates at the centre
export QTR_CROSS_WIDTH = 250
