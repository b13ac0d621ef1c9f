FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_CONFIG_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CODE_RAM = RM_IHPSG13_1P_256x32_c2_bm_bist
HISTORY_RAM = RM_IHPSG13_2P_512x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = incheon_qtr
export DESIGN_NICKNAME = incheon_qtr
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/ihp/func.sdc

# The flow drops SDC_FILE before the clock tree step, so the hooks read the constraints under a name of their own
export QTR_SDC_FILE = $(SDC_FILE)

# LIBRARIES
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(CODE_RAM).lef $(SRAM_DIR)/lef/$(HISTORY_RAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(CODE_RAM).gds $(SRAM_DIR)/gds/$(HISTORY_RAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(CODE_RAM)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(HISTORY_RAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(CODE_RAM)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(HISTORY_RAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
export DIE_AREA = 0 0 2220 1480
export CORE_AREA = 15 15 2205 1465
export MAKE_TRACKS = $(FLOW_CONFIG_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_CONFIG_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# MACROS AND PINS
# The flow's macro placer finds the RAMs fixed and only adds soft blockages for its halo, which the rows already keep
# clear, so it gets none. The keep-out is MACRO_KEEP_OUT.
export MACRO_PLACE_HALO = 0 0
export MACRO_KEEP_OUT = 20
export MACRO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_CONFIG_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_CONFIG_DIR)/rows.tcl

# SCAN AND POWER GRID
export PRE_PDN_TCL = $(FLOW_CONFIG_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_CONFIG_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_CONFIG_DIR)/regions.tcl

# PLACEMENT
# The shared units fill the central cross between the lane regions, where every route between the lanes and the loop
# unit passes. At 0.6 rather than 0.75 they spread far enough to leave global routing a few tracks of overflow there.
export PLACE_DENSITY = 0.6

# Timing-driven global placement stays off on this kit with scan flops; setup is repaired after detailed placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/global_place.tcl

# The root of the core reset tree, from the synchronizer's bypass multiplexer to the tree's top buffers, is a kept
# chain of strong repeaters, one for each 330 um of its route or part of it
export QTR_RESET_REPEATER = sg13g2_buf_16
export QTR_RESET_REPEATER_PITCH = 330
export POST_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/post_place.tcl
export TNS_END_PERCENT = 100

# LATER STAGES
# The clock tree, routing and ECO settings stand in files of their own, so that a change there reruns only the
# stages from the clock tree on.
include $(FLOW_CONFIG_DIR)/clock_tree.mk
include $(FLOW_CONFIG_DIR)/route.mk
include $(FLOW_CONFIG_DIR)/eco.mk
