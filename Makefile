SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
THREADS ?= 8
# Threads of the sign-off runs. A layout repeats exactly only at a fixed THREADS, while sign-off's figures do not
# depend on its thread count, so the two may differ.
SIGNOFF_THREADS ?= $(THREADS)
BUILD := build

# A stage depends on a stamp that holds the hash of its inputs and is rewritten only when that hash changes, so a
# stage reruns when the content of its inputs changes, not their dates.
STAMP := scripts/stamp.sh

include tools/tools.mk

# IHP KIT
IHP_STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_RAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_LIBS := $(IHP_STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach ram,$(IHP_RAMS),$(IHP_SRAM)/lib/$(ram)_slow_1p08V_125C.lib)
IHP_TECH_LEF := $(IHP_STDCELL)/lef/sg13g2_tech.lef
IHP_LEFS := $(IHP_STDCELL)/lef/sg13g2_stdcell.lef $(foreach ram,$(IHP_RAMS),$(IHP_SRAM)/lef/$(ram).lef)
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_LAYOUT_LEFS := $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach ram,$(IHP_RAMS),$(IHP_SRAM)/lef/$(ram).lef)
IHP_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# SKY130 KIT
SKY130_STDCELL := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_RAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SKY130_LIBS := $(SKY130_STDCELL)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach ram,$(SKY130_RAMS),$(SKY130_SRAM)/lib/$(ram)_TT_1p8V_25C.lib)
SKY130_TECH_LEF := $(SKY130_STDCELL)/techlef/sky130_fd_sc_hd__nom.tlef
SKY130_LEFS := $(SKY130_STDCELL)/lef/sky130_fd_sc_hd.lef $(foreach ram,$(SKY130_RAMS),$(SKY130_SRAM)/lef/$(ram).lef)
SKY130_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlclkp*

# LEVELS
# Each level is built by a make of its own: release 1.0 (three lanes) by default, and the four-lane derivative with
# LEVEL=four_lane, as in 'make LEVEL=four_lane final'. Both read the same RTL; the derivative's design description
# sets the lane count by a define. The aggregate targets ci, signoff and views run both levels. Release 1.0's
# synthesis reads the kit's cell library as it did when the release was built; the derivative's synthesis reads the
# flow platform's, which its layout, sign-off and views read too.
LEVEL ?= release
ifeq ($(LEVEL),release)
IHP_NAME := incheon_qtr
SKY130_NAME := incheon_qtr_sky130
IHP_DIR := $(BUILD)/ihp
SKY130_DIR := $(BUILD)/sky130
IHP_FLOW_CONFIG := flow/ihp/config.mk
IHP_SYNTH_LIBS := $(IHP_LIBS)
IHP_SYNTH_LEFS := $(IHP_LEFS)
IHP_SYNTH_TECH_LEF := $(IHP_TECH_LEF)
CLOCK_RAM_PINS := 9
else ifeq ($(LEVEL),four_lane)
IHP_NAME := incheon_qtr_four_lane
SKY130_NAME := incheon_qtr_sky130_four_lane
IHP_DIR := $(BUILD)/ihp_four_lane
SKY130_DIR := $(BUILD)/sky130_four_lane
IHP_FLOW_CONFIG := flow/ihp_four_lane/config.mk
IHP_SYNTH_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach ram,$(IHP_RAMS),$(IHP_SRAM)/lib/$(ram)_slow_1p08V_125C.lib)
IHP_SYNTH_LEFS := $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach ram,$(IHP_RAMS),$(IHP_SRAM)/lef/$(ram).lef)
IHP_SYNTH_TECH_LEF := $(IHP_PLATFORM)/lef/sg13g2_tech.lef
CLOCK_RAM_PINS := 12
else ifeq ($(LEVEL),four_lane_130)
# The speed grade: the derivative's RTL, outline and floorplan at a 7.692 ns core period, with constraints derived
# from the released ones (scripts/grade_constraints.py) and no sky130 reference of its own
IHP_NAME := incheon_qtr_four_lane_130
SKY130_NAME :=
IHP_DIR := $(BUILD)/ihp_four_lane_130
IHP_FLOW_CONFIG := flow/ihp_four_lane_130/config.mk
IHP_FLOW_DIRS := flow/ihp flow/ihp_four_lane flow/ihp_four_lane_130
IHP_CONSTRAINTS := constraints/ihp_four_lane_130
IHP_SYNTH_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach ram,$(IHP_RAMS),$(IHP_SRAM)/lib/$(ram)_slow_1p08V_125C.lib)
IHP_SYNTH_LEFS := $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach ram,$(IHP_RAMS),$(IHP_SRAM)/lef/$(ram).lef)
IHP_SYNTH_TECH_LEF := $(IHP_PLATFORM)/lef/sg13g2_tech.lef
CLOCK_RAM_PINS := 12
else
$(error LEVEL is release, four_lane or four_lane_130, not $(LEVEL))
endif
# Released levels read the released constraints, and each level's flow settings lie in the folders of its
# configuration and of the configurations that it includes
IHP_CONSTRAINTS ?= constraints/ihp
IHP_DESIGN := designs/$(IHP_NAME).json
FUNCTION_RUN := $(if $(filter release,$(LEVEL)),function,function_$(LEVEL))
SKY130_DESIGN := designs/$(SKY130_NAME).json
IHP_SIGNOFF := signoff/$(IHP_NAME).toml
SKY130_SIGNOFF := signoff/$(SKY130_NAME).toml
IHP_FLOW_DIRS ?= flow/ihp $(filter-out flow/ihp,$(patsubst %/,%,$(dir $(IHP_FLOW_CONFIG))))

include checks/checks.mk

# SOURCES
IHP_RTL ?= $(shell python3 scripts/design_files.py $(IHP_DESIGN))
SKY130_RTL ?= $(shell python3 scripts/design_files.py $(SKY130_DESIGN))
# The design description's defines, as NAME=VALUE; the release has none
SYNTH_DEFINES := $(shell python3 scripts/design_files.py --defines $(IHP_DESIGN))
RTL_DEFINE_FLAGS := $(foreach define,$(SYNTH_DEFINES),-D$(define))

.PHONY: all ci ci-lanes ci-release ci-four-lane ci-four-lane-130 grade-constraints check-constraints function function-bench function-design synth synth-sky130 place check-floorplan equivalence early cts \
  grt route eco final views views-level views-sky130 signoff-run signoff-reference signoff signoff-level metal-eco \
  metal-eco-list signoff-metal-eco signoff-metal-eco-whole views-metal-eco check-footprint check-footprint-final FORCE
all: ci

# Release 1.0 in full, side by side with the derivative's lock, design, bench, synthesis, placement, floorplan check
# and early sign-off followed by the speed grade's, at 7 threads each; each level's own steps run one at a time
ci:
	$(MAKE) --no-print-directory -j2 THREADS=7 ci-release ci-lanes
ci-lanes:
	$(MAKE) --no-print-directory -j1 ci-four-lane
	$(MAKE) --no-print-directory -j1 ci-four-lane-130
ci-release:
	$(MAKE) --no-print-directory -j1 LEVEL=release function synth synth-sky130 place check-floorplan equivalence early \
	  check-reset-x check-reset-valid check-loop-latency
ci-four-lane:
	$(MAKE) --no-print-directory -j1 LEVEL=four_lane function-bench synth synth-sky130 place check-floorplan early
# The speed grade's derived constraints, lock and design, synthesis, placement, footprint and early sign-off
ci-four-lane-130:
	$(MAKE) --no-print-directory -j1 LEVEL=four_lane_130 check-constraints function-design synth place check-footprint early

# CONSTRAINTS OF THE SPEED GRADE
# Written from the released constraints of each mode, so that the two cannot drift apart: the committed copies must
# equal what the script writes now, and the script must refuse a released file that it does not recognise.
GRADE_PERIOD := 7.692
GRADE_BOUND := 7.6
GRADE_DATA_SLEW := 1.0
GRADE_CLOCK_SLEW := 0.5
grade_constraints = python3 scripts/grade_constraints.py --mode $1 --source constraints/ihp/$1.sdc --period $(GRADE_PERIOD) \
  --bound $(GRADE_BOUND) --data-slew $(GRADE_DATA_SLEW) --clock-slew $(GRADE_CLOCK_SLEW)
grade-constraints:
	$(foreach mode,func shift,$(call grade_constraints,$(mode)) --out constraints/ihp_four_lane_130/$(mode).sdc;)

check-constraints:
	mkdir -p $(BUILD)/constraints
	$(foreach mode,func shift,$(call grade_constraints,$(mode)) --out $(BUILD)/constraints/$(mode).sdc && \
	  diff constraints/ihp_four_lane_130/$(mode).sdc $(BUILD)/constraints/$(mode).sdc;)
	sed 's/-period 8.51/-period 8.0/' constraints/ihp/func.sdc > $(BUILD)/constraints/changed_period.sdc
	if python3 scripts/grade_constraints.py --mode func --source $(BUILD)/constraints/changed_period.sdc --period $(GRADE_PERIOD) \
	  --bound $(GRADE_BOUND) --data-slew $(GRADE_DATA_SLEW) --clock-slew $(GRADE_CLOCK_SLEW) --out $(BUILD)/constraints/changed.sdc \
	  2> $(BUILD)/constraints/changed_period.log; then echo "grade constraints: accepted a released period of 8.0 ns"; exit 1; fi
	grep -q "the released core clock is 8.0 ns" $(BUILD)/constraints/changed_period.log
	@echo "grade constraints: the committed copies are current, and a changed released period is refused"

# A flow setting as the flow reads it, with the derivative's settings over those of the release that it includes
flow_setting = $(shell python3 scripts/flow_settings.py $(IHP_FLOW_CONFIG) $1)

# FUNCTION
# The bench on the RTL, its coverage and the mutants; misses listed in signoff/pending leave the verdict open, not failed
function:
	signoff run $(IHP_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/$(FUNCTION_RUN)

function-bench:
	signoff run $(IHP_SIGNOFF) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/$(FUNCTION_RUN)

function-design:
	signoff run $(IHP_SIGNOFF) --only lock,design -j $(THREADS) --out $(BUILD)/signoff/$(FUNCTION_RUN)

# SYNTHESIS
IHP_SYNTH := $(IHP_DIR)/synth
IHP_NETLIST := $(IHP_SYNTH)/incheon_qtr.v
synth: $(IHP_NETLIST)
	@grep -E "cells$$" $(IHP_SYNTH)/cells.rpt

$(IHP_SYNTH)/inputs.sha256: FORCE
	@test -n "$(IHP_RTL)" || { echo "no IHP sources"; exit 1; }
	@$(STAMP) $@ "$(IHP_DONT_USE)$(if $(SYNTH_DEFINES), $(SYNTH_DEFINES))" $(IHP_RTL) $(IHP_CONSTRAINTS)/func.sdc tools/synth.tcl $(IHP_SYNTH_LIBS) $(IHP_SYNTH_LEFS)

$(IHP_NETLIST): $(IHP_SYNTH)/inputs.sha256
	rm -rf $(IHP_SYNTH)/stages
	$(call synthesize,incheon_qtr,incheon_qtr,$(IHP_SYNTH),$(IHP_CONSTRAINTS)/func.sdc,$(IHP_SYNTH_LIBS),$(IHP_SYNTH_TECH_LEF),$(IHP_SYNTH_LEFS),$(IHP_RTL),$(IHP_DONT_USE))

SKY130_SYNTH := $(SKY130_DIR)/synth
SKY130_NETLIST := $(SKY130_SYNTH)/$(SKY130_NAME).v
# The reference takes its defines from its own design description, which the sign-off's bench on its netlist reads too
SKY130_DEFINES := $(if $(SKY130_NAME),$(shell python3 scripts/design_files.py --defines $(SKY130_DESIGN)))
$(SKY130_SYNTH)/inputs.sha256 $(SKY130_NETLIST): SYNTH_DEFINES := $(SKY130_DEFINES)
synth-sky130: $(SKY130_NETLIST)
	@grep -E "cells$$" $(SKY130_SYNTH)/cells.rpt

$(SKY130_SYNTH)/inputs.sha256: FORCE
	@test -n "$(SKY130_RTL)" || { echo "no sky130 sources"; exit 1; }
	@$(STAMP) $@ "$(SKY130_DONT_USE)$(if $(SYNTH_DEFINES), $(SYNTH_DEFINES))" $(SKY130_RTL) constraints/sky130/func.sdc tools/synth.tcl $(SKY130_LIBS) $(SKY130_LEFS)

$(SKY130_NETLIST): $(SKY130_SYNTH)/inputs.sha256
	rm -rf $(SKY130_SYNTH)/stages
	$(call synthesize,incheon_qtr,$(SKY130_NAME),$(SKY130_SYNTH),constraints/sky130/func.sdc,$(SKY130_LIBS),$(SKY130_TECH_LEF),$(SKY130_LEFS),$(SKY130_RTL),$(SKY130_DONT_USE))
	python3 scripts/check_resolved.py $@ $(SKY130_LIBS)

# PLACEMENT
IHP_FLOW := $(IHP_DIR)/flow
IHP_RESULTS := $(IHP_FLOW)/results/ihp-sg13g2/incheon_qtr/base
IHP_PLACE := $(IHP_DIR)/place
IHP_DEF := $(IHP_PLACE)/incheon_qtr.def
IHP_PICTURE := $(IHP_PLACE)/incheon_qtr.png
# The thread count is left out of the stamps, so a run on fewer threads rebuilds nothing
FLOW_SETTINGS := DESIGN_CONFIG=$(abspath $(IHP_FLOW_CONFIG)) WORK_HOME=$(abspath $(IHP_FLOW)) \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(IHP_NETLIST)) QTR_PLACE_DIR=$(abspath $(IHP_PLACE))
STAGE_SETTINGS := $(FLOW_SETTINGS) CTS_TOOL_ARGS='$(LAYOUT_CTS_ARGS)'
RUN_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile $(STAGE_SETTINGS) NUM_CORES=$(THREADS)

# Each stage reruns when its own settings or the database before it change
IHP_CTS_FILES := flow/ihp/clock_tree.mk flow/ihp/post_cts.tcl flow/ihp/clock_report.tcl flow/ihp/ram_clocks.tcl
IHP_ROUTE_FILES := flow/ihp/route.mk flow/ihp/global_route.tcl flow/ihp/fill_cells.tcl
IHP_ECO_FILES := flow/ihp/eco.mk flow/ihp/eco.tcl
IHP_METAL_ECO_FILES := flow/ihp/metal_eco.tcl flow/ihp/metal_eco_session.tcl flow/ihp/spare_buffer_list.tcl
IHP_VIEW_SCRIPTS := flow/ihp/abstract.tcl flow/ihp/timing_model.tcl flow/ihp/constraints.tcl \
  flow/ihp/constraints.py
IHP_PLACE_FILES := $(filter-out $(IHP_CTS_FILES) $(IHP_ROUTE_FILES) $(IHP_ECO_FILES) $(IHP_METAL_ECO_FILES) $(IHP_VIEW_SCRIPTS),$(foreach dir,$(IHP_FLOW_DIRS),$(wildcard $(dir)/*)))

place: $(IHP_PICTURE)
	@cat $(IHP_PLACE)/summary.txt

$(IHP_PLACE)/inputs.sha256: FORCE $(IHP_NETLIST)
	@$(STAMP) $@ "$(FLOW_SETTINGS)" $(IHP_NETLIST) $(IHP_PLACE_FILES) $(IHP_CONSTRAINTS)/func.sdc

# The flow folder goes with the placement, so the later stages' stamps go too: a placement that comes out the same
# would otherwise leave them current with their databases gone.
$(IHP_DEF): $(IHP_PLACE)/inputs.sha256
	rm -rf $(IHP_FLOW) $(IHP_DEF)
	rm -f $(foreach stage,cts grt route eco final,$(IHP_DIR)/$(stage)/inputs.sha256)
	mkdir -p $(IHP_RESULTS) $(IHP_PLACE)
	cp $(IHP_NETLIST) $(IHP_RESULTS)/1_2_yosys.v
	cp $(IHP_CONSTRAINTS)/func.sdc $(IHP_RESULTS)/1_2_yosys.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile $(FLOW_SETTINGS) NUM_CORES=$(THREADS) -o $(abspath $(IHP_RESULTS))/1_2_yosys.v \
	  -o $(abspath $(IHP_RESULTS))/1_2_yosys.sdc place > $(IHP_PLACE)/flow.log 2>&1 \
	  || { grep -E "Error|FLOW CHECK" $(IHP_PLACE)/flow.log | tail -40; exit 1; }
	test -s $(IHP_DEF)
	python3 scripts/place_summary.py $(IHP_FLOW)/reports/ihp-sg13g2/incheon_qtr/base $(IHP_FLOW)/logs/ihp-sg13g2/incheon_qtr/base $(IHP_DEF) > $(IHP_PLACE)/summary.txt

$(IHP_PICTURE): $(IHP_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(IHP_DEF) PICTURE_PNG=$@ PICTURE_LEFS="$(IHP_LAYOUT_LEFS)" \
	  openroad -no_init -exit scripts/picture.tcl > $(IHP_PLACE)/picture.log 2>&1 || { tail -20 $(IHP_PLACE)/picture.log; exit 1; }

# The check reads the flow's settings with the derivative's over the release's that it includes
check-floorplan: $(IHP_DEF)
	python3 scripts/flow_settings.py $(IHP_FLOW_CONFIG) --all > $(IHP_PLACE)/flow_settings.mk
	PLACED_DEF=$(IHP_DEF) PLACED_LEFS="$(IHP_LAYOUT_LEFS)" FLOW_CONFIG=$(IHP_PLACE)/flow_settings.mk \
	  UTILIZATION_TARGET=$(UTILIZATION_TARGET) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# CLOCK TREE
IHP_CTS := $(IHP_DIR)/cts
IHP_CTS_DB := $(IHP_RESULTS)/4_cts.odb
IHP_REPORTS := $(IHP_FLOW)/reports/ihp-sg13g2/incheon_qtr/base
cts: $(IHP_CTS_DB)
	@cat $(IHP_CTS)/summary.txt

$(IHP_CTS)/inputs.sha256: FORCE $(IHP_DEF)
	@$(STAMP) $@ "$(STAGE_SETTINGS)" $(IHP_RESULTS)/3_place.odb $(IHP_CTS_FILES) $(IHP_CONSTRAINTS)/func.sdc

$(IHP_CTS_DB): $(IHP_CTS)/inputs.sha256
	rm -f $@
	$(RUN_FLOW) do-cts > $(IHP_CTS)/flow.log 2>&1 || { grep -E "Error|ERROR" $(IHP_CTS)/flow.log | tail -20; exit 1; }
	python3 scripts/stage_summary.py cts $(IHP_REPORTS) $(IHP_CTS)/flow.log > $(IHP_CTS)/summary.txt

# GLOBAL ROUTE
IHP_GRT := $(IHP_DIR)/grt
IHP_GRT_DB := $(IHP_RESULTS)/5_1_grt.odb
grt: $(IHP_GRT_DB)
	@cat $(IHP_GRT)/summary.txt

$(IHP_GRT)/inputs.sha256: FORCE $(IHP_CTS_DB)
	@$(STAMP) $@ "$(STAGE_SETTINGS)" $(IHP_CTS_DB) flow/ihp/route.mk flow/ihp/global_route.tcl

# Detailed routing is not started while a gcell edge has no free track left
$(IHP_GRT_DB): $(IHP_GRT)/inputs.sha256
	rm -f $@
	$(RUN_FLOW) do-grt > $(IHP_GRT)/flow.log 2>&1 || { grep -E "Error|ERROR" $(IHP_GRT)/flow.log | tail -20; exit 1; }
	python3 scripts/stage_summary.py grt $(IHP_REPORTS) $(IHP_GRT)/flow.log > $(IHP_GRT)/summary.txt

# DETAILED ROUTE
IHP_ROUTE := $(IHP_DIR)/route
IHP_ROUTE_DB := $(IHP_RESULTS)/5_route.odb
route: $(IHP_ROUTE_DB)
	@cat $(IHP_ROUTE)/summary.txt

$(IHP_ROUTE)/inputs.sha256: FORCE $(IHP_GRT_DB)
	@$(STAMP) $@ "$(STAGE_SETTINGS)" $(IHP_GRT_DB) flow/ihp/route.mk flow/ihp/fill_cells.tcl

$(IHP_ROUTE_DB): $(IHP_ROUTE)/inputs.sha256
	rm -f $@
	$(RUN_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(IHP_ROUTE)/flow.log 2>&1 \
	  || { grep -E "Error|ERROR" $(IHP_ROUTE)/flow.log | tail -20; exit 1; }
	python3 scripts/stage_summary.py route $(IHP_REPORTS) $(IHP_ROUTE)/flow.log > $(IHP_ROUTE)/summary.txt

# ECO
# Repair on the extracted routing runs in the flow's fill step, so the finish stage starts from its database. Only
# the nets of changed cells are routed again, and a database that needs no repair passes unchanged.
IHP_ECO := $(IHP_DIR)/eco
IHP_ECO_DB := $(IHP_RESULTS)/6_1_fill.odb
eco: $(IHP_ECO_DB)
	@cat $(IHP_ECO)/summary.txt

$(IHP_ECO)/inputs.sha256: FORCE $(IHP_ROUTE_DB)
	@$(STAMP) $@ "$(STAGE_SETTINGS)" $(IHP_ROUTE_DB) $(IHP_ECO_FILES) $(IHP_CONSTRAINTS)/func.sdc

$(IHP_ECO_DB): $(IHP_ECO)/inputs.sha256
	rm -f $@ $(IHP_ECO)/summary.txt
	$(RUN_FLOW) QTR_ECO_DIR=$(abspath $(IHP_ECO)) do-6_1_fill do-6_1_fill.sdc > $(IHP_ECO)/flow.log 2>&1 \
	  || { grep -E "Error|ERROR" $(IHP_ECO)/flow.log | tail -20; exit 1; }
	test -s $(IHP_ECO)/summary.txt

# FINAL VIEWS
# The final DEF, netlist and GDS (merged with the RAMs' GDS) come from the flow's finish stage, and the picture from
# the DEF.
IHP_FINAL := $(IHP_DIR)/final
IHP_FINAL_DEF := $(IHP_FINAL)/incheon_qtr.def
final: $(IHP_FINAL)/incheon_qtr.png
	@cat $(IHP_ECO)/summary.txt $(IHP_FINAL)/summary.txt
	@sed -n '1,/^total/p' $(IHP_FINAL)/spares.txt

$(IHP_FINAL)/inputs.sha256: FORCE $(IHP_ECO_DB)
	@$(STAMP) $@ "$(STAGE_SETTINGS)" $(IHP_ECO_DB)

$(IHP_FINAL_DEF): $(IHP_FINAL)/inputs.sha256
	rm -f $@
	$(RUN_FLOW) do-6_final.sdc do-6_report elapsed do-gds > $(IHP_FINAL)/flow.log 2>&1 || { grep -E "Error|ERROR" $(IHP_FINAL)/flow.log | tail -20; exit 1; }
	cp $(IHP_RESULTS)/6_final.v $(IHP_FINAL)/incheon_qtr.v
	cp $(IHP_RESULTS)/6_final.gds $(IHP_FINAL)/incheon_qtr.gds
	cp $(IHP_RESULTS)/6_final.def $@
	python3 scripts/spare_list.py $@ > $(IHP_FINAL)/spares.txt

$(IHP_FINAL)/incheon_qtr.png: $(IHP_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(IHP_FINAL_DEF) PICTURE_PNG=$@ PICTURE_LEFS="$(IHP_LAYOUT_LEFS)" \
	  openroad -no_init -exit scripts/picture.tcl > $(IHP_FINAL)/picture.log 2>&1 || { tail -20 $(IHP_FINAL)/picture.log; exit 1; }
	python3 scripts/stage_summary.py final $(IHP_REPORTS) $(IHP_FINAL)/flow.log > $(IHP_FINAL)/summary.txt

# METAL-ONLY ECO
ifeq ($(LEVEL),release)
# A fix after tape-out, given as an ECO list of pin moves, is made on the release database with spare cells and new
# wires alone. It is routed and written as a flow variant of its own, so the release layout stays as it is, and the
# check then holds its nets to the list. That the change is metal-only is judged by the sign-off's frozen check in
# signoff-metal-eco, and signoff-metal-eco-whole adds every other check. None of these targets is part of ci or
# signoff.
METAL_ECO_LIST ?= eco/spare_buffer.eco
METAL_ECO_VARIANT := metal_eco
IHP_METAL_ECO := $(IHP_DIR)/metal_eco
IHP_METAL_ECO_RESULTS := $(IHP_FLOW)/results/ihp-sg13g2/incheon_qtr/$(METAL_ECO_VARIANT)
IHP_METAL_ECO_DEF := $(IHP_METAL_ECO)/incheon_qtr.def
METAL_ECO_CAPACITANCE := slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88
METAL_ECO_SESSION = METAL_ECO_CAPACITANCE="$(METAL_ECO_CAPACITANCE)" \
  METAL_ECO_LIBS_slow_1p08V_125C="$(call view_libs,slow_1p08V_125C)" METAL_ECO_LIBS_fast_1p32V_m40C="$(call view_libs,fast_1p32V_m40C)" \
  METAL_ECO_RULES=$(IHP_PLATFORM)/rcx_patterns.rules METAL_ECO_SDC=$(IHP_CONSTRAINTS)/func.sdc METAL_ECO_BASE=$(IHP_FINAL_DB) \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER)

# The demonstration list's rule asks for this much setup slack at the driver of the net that gets the buffer
METAL_ECO_SLACK := 2.0

metal-eco: $(IHP_METAL_ECO)/eco_list.txt
	@cat $(IHP_METAL_ECO)/summary.txt $<

# The demonstration list, written again from the release layout by its rule, for comparison with the committed one
metal-eco-list: $(IHP_FINAL_DEF)
	mkdir -p $(IHP_METAL_ECO)/list
	$(METAL_ECO_SESSION) METAL_ECO_OUT=$(IHP_METAL_ECO)/list METAL_ECO_LIST=$(IHP_METAL_ECO)/list/spare_buffer.eco \
	  METAL_ECO_SLACK=$(METAL_ECO_SLACK) $(LAYOUT_EXE) -threads $(THREADS) -no_init -exit flow/ihp/spare_buffer_list.tcl \
	  > $(IHP_METAL_ECO)/list/list.log 2>&1 || { tail -20 $(IHP_METAL_ECO)/list/list.log; exit 1; }
	diff $(IHP_METAL_ECO)/list/spare_buffer.eco eco/spare_buffer.eco

$(IHP_METAL_ECO)/inputs.sha256: FORCE $(IHP_FINAL_DEF)
	@$(STAMP) $@ "$(METAL_ECO_CAPACITANCE)" $(IHP_FINAL_DB) $(METAL_ECO_LIST) flow/ihp/metal_eco.tcl flow/ihp/metal_eco_session.tcl \
	  flow/ihp/global_route.tcl

# The finish stage and the GDS merge of the flow run on the variant's database, as on the release one
$(IHP_METAL_ECO_DEF): $(IHP_METAL_ECO)/inputs.sha256
	rm -rf $(IHP_METAL_ECO_RESULTS) $(IHP_METAL_ECO)/incheon_qtr.*
	mkdir -p $(IHP_METAL_ECO_RESULTS)
	$(METAL_ECO_SESSION) METAL_ECO_OUT=$(IHP_METAL_ECO) METAL_ECO_LIST=$(METAL_ECO_LIST) \
	  METAL_ECO_RESULT=$(IHP_METAL_ECO_RESULTS)/6_1_fill.odb $(LAYOUT_EXE) -threads $(THREADS) -no_init -exit flow/ihp/metal_eco.tcl \
	  > $(IHP_METAL_ECO)/eco.log 2>&1 || { grep -E "Error|ERROR|metal ECO" $(IHP_METAL_ECO)/eco.log | tail -20; exit 1; }
	cp $(IHP_RESULTS)/6_final.sdc $(IHP_METAL_ECO_RESULTS)/6_1_fill.sdc
	cp $(IHP_RESULTS)/6_final.sdc $(IHP_METAL_ECO_RESULTS)/6_final.sdc
	$(RUN_FLOW) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-6_report do-gds > $(IHP_METAL_ECO)/flow.log 2>&1 \
	  || { grep -E "Error|ERROR" $(IHP_METAL_ECO)/flow.log | tail -20; exit 1; }
	cp $(IHP_METAL_ECO_RESULTS)/6_final.v $(IHP_METAL_ECO)/incheon_qtr.v
	cp $(IHP_METAL_ECO_RESULTS)/6_final.gds $(IHP_METAL_ECO)/incheon_qtr.gds
	cp $(IHP_METAL_ECO_RESULTS)/6_final.def $@

$(IHP_METAL_ECO)/eco_list.txt: $(IHP_METAL_ECO_DEF) checks/eco_list.py
	python3 checks/eco_list.py --list $(METAL_ECO_LIST) --base-def $(IHP_FINAL_DEF) --eco-def $(IHP_METAL_ECO_DEF) \
	  > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# Sign-off of the changed layout on the items that a metal-only change can move, and on the ECO's own targets. The
# goals also read the bench's figures and the die area from the placement check.
signoff-metal-eco: $(IHP_METAL_ECO)/eco_list.txt
	signoff run signoff/incheon_qtr_metal_eco.toml --only frozen,goals,bench,equiv,structure,placement,drc,lvs,routing,antenna,slack,electrical -j $(THREADS) \
	  --out $(BUILD)/signoff/metal_eco

# The whole sign-off of the changed layout, then our own checks on it as on the release layout, with the sign-off's
# power analysis for the idle-power check. The scan check compares the chains with the lengths that the flow reported
# in its global placement step's own log. Every step runs, and any failure fails the target.
METAL_ECO_CHECKS = CHECK_DEF=$(IHP_METAL_ECO_DEF) CHECK_GDS=$(IHP_METAL_ECO)/incheon_qtr.gds \
  CHECK_NETLIST=$(IHP_METAL_ECO)/incheon_qtr.v CHECKS_DIR=$(BUILD)/checks_metal_eco \
  SIGNOFF_RUN=$(BUILD)/signoff/metal_eco_whole IHP_SIGNOFF=signoff/incheon_qtr_metal_eco.toml \
  POWER_IDLE_RUN=$(BUILD)/signoff/metal_eco.power_idle POWER_FULL_RUN=$(BUILD)/signoff/metal_eco.power_full \
  CHECK_FLOW_LOG=$(IHP_FLOW)/logs/ihp-sg13g2/incheon_qtr/base/3_3_place_gp.log
signoff-metal-eco-whole: $(IHP_METAL_ECO)/eco_list.txt
	status=0; \
	signoff run signoff/incheon_qtr_metal_eco.toml -j $(THREADS) --out $(BUILD)/signoff/metal_eco_whole || status=1; \
	$(MAKE) --no-print-directory power-runs $(METAL_ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k checks $(METAL_ECO_CHECKS) || status=1; \
	exit $$status

# Hand-off views of the changed layout, written and checked as the release's are, from the variant's database and the
# parasitics of its whole sign-off run (signoff-metal-eco-whole first), in a folder of their own
IHP_METAL_ECO_VIEWS := $(IHP_METAL_ECO)/views
views-metal-eco: $(IHP_METAL_ECO)/eco_list.txt
	$(MAKE) --no-print-directory IHP_VIEWS=$(IHP_METAL_ECO_VIEWS) VIEW_DB=$(IHP_METAL_ECO_RESULTS)/6_final.odb \
	  VIEW_DEF=$(IHP_METAL_ECO_DEF) VIEW_NETLIST=$(IHP_METAL_ECO)/incheon_qtr.v VIEW_GDS=$(IHP_METAL_ECO)/incheon_qtr.gds \
	  VIEWS_SIGNOFF_RUN=$(BUILD)/signoff/metal_eco_whole $(IHP_METAL_ECO_VIEWS)/checked
	@cat $(IHP_METAL_ECO_VIEWS)/checked
endif

# HAND-OFF VIEWS
# One session for each mode and corner with only that corner's libraries, because a session with several corners
# gives the fast model the slow corner's clock-to-output delays. The cell libraries are the flow platform's, which the
# layout and the sign-off timing use; the kit's own copy is a later revision with slower cells. The parasitics are the
# sign-off run's own, one file for each corner. An extraction of our own from the flow's database read 3 to 5% less
# capacitance and a tenth of the via resistance on long nets, which made the models up to 0.2 ns faster than the
# sign-off on a scan output.
IHP_VIEWS := $(IHP_DIR)/views
IHP_FINAL_DB := $(IHP_RESULTS)/6_final.odb
# The layout that the views are written from: the level's final one, or another such as the metal-only ECO's
VIEW_DB := $(IHP_FINAL_DB)
VIEW_DEF := $(IHP_FINAL_DEF)
VIEW_NETLIST := $(IHP_RESULTS)/6_final.v
VIEW_GDS := $(IHP_RESULTS)/6_final.gds
IHP_DIE_AREA := $(call flow_setting,DIE_AREA)
VIEW_MODES := func shift
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_RAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
VIEW_RAM_CORNER_typ_1p20V_25C := typ_1p20V_25C
VIEW_RAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
view_cells = $(IHP_PLATFORM)/lib/sg13g2_stdcell_$1.lib
view_libs = $(call view_cells,$1) $(foreach ram,$(IHP_RAMS),$(IHP_SRAM)/lib/$(ram)_$(VIEW_RAM_CORNER_$1).lib)
view_mode = $(word 1,$(subst _, ,$1))
view_corner = $(patsubst $(call view_mode,$1)_%,%,$1)
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
IHP_VIEW_FILES := $(IHP_VIEWS)/incheon_qtr.lef $(IHP_VIEWS)/incheon_qtr.v $(IHP_VIEWS)/incheon_qtr.gds \
  $(foreach case,$(VIEW_CASES),$(IHP_VIEWS)/incheon_qtr_$(case).lib $(IHP_VIEWS)/incheon_qtr_$(case).sdc)

# The top-level read compares each port with the sign-off run's timing of the same layout, within 2% of the core
# period. The resets are left out, because their bound ignores clock latency, which a Liberty arc cannot express.
VIEWS_SIGNOFF_RUN ?= $(BUILD)/signoff/$(IHP_NAME)
VIEW_BOUND := $(if $(filter four_lane_130,$(LEVEL)),0.154,0.17)
VIEW_EARLY_SCALE := 0.904762
VIEW_UNMODELLED := core_rst_n apb_presetn

views:
	$(MAKE) --no-print-directory LEVEL=release views-level
	$(MAKE) --no-print-directory LEVEL=four_lane views-level
	$(MAKE) --no-print-directory LEVEL=four_lane_130 views-level

views-level: $(IHP_VIEWS)/checked $(if $(SKY130_NAME),views-sky130)
	@cat $<

.SECONDARY: $(foreach case,$(VIEW_CASES),$(IHP_VIEWS)/incheon_qtr_$(case).lib $(IHP_VIEWS)/incheon_qtr_$(case).sdc $(IHP_VIEWS)/reference/$(case).tsv)

$(IHP_VIEWS)/inputs.sha256: FORCE $(VIEW_DEF)
	@mkdir -p $(IHP_VIEWS)
	@$(STAMP) $@ "$(VIEW_CASES)" $(VIEW_DB) $(IHP_VIEW_SCRIPTS) $(IHP_CONSTRAINTS)/func.sdc $(IHP_CONSTRAINTS)/shift.sdc \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_SIGNOFF_RUN)/parasitics/$(corner).spef)

$(IHP_VIEWS)/incheon_qtr.lef: $(IHP_VIEWS)/inputs.sha256
	VIEWS_DB=$(VIEW_DB) VIEWS_OUT=$(IHP_VIEWS) $(LAYOUT_EXE) -threads $(THREADS) -no_init -exit flow/ihp/abstract.tcl \
	  > $(IHP_VIEWS)/abstract.log 2>&1 || { tail -20 $(IHP_VIEWS)/abstract.log; exit 1; }

$(IHP_VIEWS)/extracted: $(IHP_VIEWS)/inputs.sha256
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEWS_SIGNOFF_RUN)/parasitics/$(corner).spef $(IHP_VIEWS)/incheon_qtr_$(corner).spef;)
	touch $@

$(IHP_VIEWS)/incheon_qtr_%.lib: $(IHP_VIEWS)/extracted
	VIEWS_DB=$(VIEW_DB) VIEWS_OUT=$(IHP_VIEWS) VIEWS_MODE=$(call view_mode,$*) VIEWS_CORNER=$(call view_corner,$*) \
	  VIEWS_LIBS="$(call view_libs,$(call view_corner,$*))" VIEWS_SDC=$(IHP_CONSTRAINTS)/$(call view_mode,$*).sdc \
	  $(LAYOUT_EXE) -threads $(THREADS) -no_init -exit flow/ihp/timing_model.tcl > $(IHP_VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(IHP_VIEWS)/$*.log; exit 1; }

# Constraints that stand alone: every value resolved in a session that reads the project's SDC as sign-off does
$(IHP_VIEWS)/incheon_qtr_%.sdc: $(IHP_VIEWS)/extracted flow/ihp/constraints.py
	VIEWS_DB=$(VIEW_DB) VIEWS_OUT=$(IHP_VIEWS) VIEWS_NAME=incheon_qtr_$* VIEWS_CORNER=$(call view_corner,$*) \
	  VIEWS_LIBS="$(call view_libs,$(call view_corner,$*))" VIEWS_SDC=$(IHP_CONSTRAINTS)/$(call view_mode,$*).sdc \
	  $(LAYOUT_EXE) -threads $(THREADS) -no_init -exit flow/ihp/constraints.tcl > $(IHP_VIEWS)/$*.constraints.log 2>&1 \
	  || { tail -20 $(IHP_VIEWS)/$*.constraints.log; exit 1; }
	python3 flow/ihp/constraints.py --source $(IHP_CONSTRAINTS)/$(call view_mode,$*).sdc --written $(IHP_VIEWS)/incheon_qtr_$*.written.sdc \
	  --arrivals $(IHP_VIEWS)/incheon_qtr_$*.arrivals --references $(IHP_VIEWS)/incheon_qtr_$*.references \
	  --corner $(call view_corner,$*) --out $@

$(IHP_VIEWS)/incheon_qtr.v: $(IHP_VIEWS)/inputs.sha256
	cp $(VIEW_NETLIST) $@

$(IHP_VIEWS)/incheon_qtr.gds: $(IHP_VIEWS)/inputs.sha256
	cp $(VIEW_GDS) $@

# Worst slack at each port with the sign-off run's parasitics and the committed constraints
$(IHP_VIEWS)/reference/%.tsv: $(IHP_VIEWS)/inputs.sha256 checks/port_slacks.tcl
	mkdir -p $(dir $@)
	test -s $(VIEWS_SIGNOFF_RUN)/parasitics/$(call view_corner,$*).spef || { echo "no sign-off parasitics in $(VIEWS_SIGNOFF_RUN)"; exit 1; }
	PORTS_DB=$(VIEW_DB) PORTS_SPEF=$(VIEWS_SIGNOFF_RUN)/parasitics/$(call view_corner,$*).spef \
	  PORTS_SDC=$(IHP_CONSTRAINTS)/$(call view_mode,$*).sdc PORTS_LIBS="$(call view_libs,$(call view_corner,$*))" PORTS_OUT=$@.part \
	  $(LAYOUT_EXE) -threads $(THREADS) -no_init -exit checks/port_slacks.tcl > $(IHP_VIEWS)/reference/$*.log 2>&1 \
	  || { tail -20 $(IHP_VIEWS)/reference/$*.log; exit 1; }
	mv $@.part $@

# A top as the chip team reads it: the LEF, one corner's model and a netlist with one instance of the block
$(IHP_VIEWS)/top/%/summary.txt: $(IHP_VIEWS)/incheon_qtr_%.lib $(IHP_VIEWS)/incheon_qtr_%.sdc $(IHP_VIEWS)/reference/%.tsv \
  $(IHP_VIEWS)/incheon_qtr.lef $(IHP_VIEWS)/incheon_qtr.v checks/top_read.py checks/top_read.tcl
	mkdir -p $(dir $@)
	python3 checks/top_read.py --block incheon_qtr --netlist $(IHP_VIEWS)/incheon_qtr.v --tech-lef $(IHP_PLATFORM)/lef/sg13g2_tech.lef \
	  --lef $(IHP_VIEWS)/incheon_qtr.lef --cells $(call view_cells,$(call view_corner,$*)) --model $(IHP_VIEWS)/incheon_qtr_$*.lib \
	  --constraints $(IHP_VIEWS)/incheon_qtr_$*.sdc --reference $(IHP_VIEWS)/reference/$*.tsv --clocks core_clk apb_pclk \
	  --unmodelled $(VIEW_UNMODELLED) --bound $(VIEW_BOUND) --early-scale $(VIEW_EARLY_SCALE) --label "$(subst _, ,$(call view_mode,$*)) $(call view_corner,$*)" \
	  --tool $(LAYOUT_EXE) --out $(IHP_VIEWS)/top/$* > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# The test controls are held by case analysis, and the resets have no hold check
check_view_models = python3 checks/views.py --top incheon_qtr --netlist $(IHP_VIEWS)/incheon_qtr.v --lef $(IHP_VIEWS)/incheon_qtr.lef \
  --die $(IHP_DIE_AREA) --slow $(IHP_VIEWS)/incheon_qtr_$1_slow_1p08V_125C.lib --typical $(IHP_VIEWS)/incheon_qtr_$1_typ_1p20V_25C.lib \
  --fast $(IHP_VIEWS)/incheon_qtr_$1_fast_1p32V_m40C.lib --clock core_clk --held scan_en scan_mode --no-hold core_rst_n apb_presetn

$(IHP_VIEWS)/checked: $(IHP_VIEW_FILES) $(foreach case,$(VIEW_CASES),$(IHP_VIEWS)/top/$(case)/summary.txt) checks/views.py
	$(foreach mode,$(VIEW_MODES),$(call check_view_models,$(mode)) | sed 's/^views:/views $(mode):/' > $@.$(mode) || { cat $@.$(mode); exit 1; };)
	cat $@.func $@.shift $(foreach case,$(VIEW_CASES),$(IHP_VIEWS)/top/$(case)/summary.txt) > $@

# SKY130 REFERENCE VIEWS
# The synthesized netlist and its constraints resolved on it. The reference has no clock tree, so its port delays
# count from the ideal clock edge.
SKY130_VIEWS := $(SKY130_DIR)/views
SKY130_CORNER := ss_100C_1v60
views-sky130: $(SKY130_VIEWS)/$(SKY130_NAME).v $(SKY130_VIEWS)/$(SKY130_NAME)_func_$(SKY130_CORNER).sdc

$(SKY130_VIEWS)/$(SKY130_NAME).v: $(SKY130_NETLIST)
	mkdir -p $(dir $@)
	python3 scripts/check_resolved.py $< $(SKY130_LIBS)
	cp $< $@

$(SKY130_VIEWS)/$(SKY130_NAME)_func_$(SKY130_CORNER).sdc: $(SKY130_NETLIST) constraints/sky130/func.sdc flow/ihp/constraints.tcl flow/ihp/constraints.py
	mkdir -p $(dir $@)
	VIEWS_NETLIST=$(SKY130_NETLIST) VIEWS_TOP=incheon_qtr VIEWS_LEFS="$(SKY130_TECH_LEF) $(SKY130_LEFS)" VIEWS_LIBS="$(SKY130_LIBS)" \
	  VIEWS_OUT=$(SKY130_VIEWS) VIEWS_NAME=$(SKY130_NAME)_func_$(SKY130_CORNER) VIEWS_SDC=constraints/sky130/func.sdc \
	  $(LAYOUT_EXE) -threads $(THREADS) -no_init -exit flow/ihp/constraints.tcl > $(SKY130_VIEWS)/constraints.log 2>&1 \
	  || { tail -20 $(SKY130_VIEWS)/constraints.log; exit 1; }
	python3 flow/ihp/constraints.py --source constraints/sky130/func.sdc --written $(SKY130_VIEWS)/$(SKY130_NAME)_func_$(SKY130_CORNER).written.sdc \
	  --arrivals $(SKY130_VIEWS)/$(SKY130_NAME)_func_$(SKY130_CORNER).arrivals \
	  --references $(SKY130_VIEWS)/$(SKY130_NAME)_func_$(SKY130_CORNER).references \
	  --corner $(SKY130_CORNER) --design "synthesized netlist" --out $@

# README PICTURE
# The committed picture is the final layout's, scaled down
doc/images/$(IHP_NAME).png: $(IHP_FINAL)/incheon_qtr.png
	mkdir -p $(dir $@)
	convert $< -resize 480x -colors 64 $@

# SIGN-OFF
# A whole run takes tens of minutes and much memory, so it stays out of CI
signoff-run: $(IHP_FINAL)/incheon_qtr.png
	signoff run $(IHP_SIGNOFF) -j $(SIGNOFF_THREADS)

signoff-reference: $(SKY130_NETLIST)
	signoff run $(SKY130_SIGNOFF) -j $(SIGNOFF_THREADS)

# One level's IHP layout and its sky130 reference from the committed files, then the checks of the targets that the
# sign-off command does not measure. Every step runs, and any failure fails the target.
signoff-level: $(IHP_FINAL)/incheon_qtr.png $(if $(SKY130_NAME),$(SKY130_NETLIST))
	status=0; \
	signoff run $(IHP_SIGNOFF) -j $(SIGNOFF_THREADS) || status=1; \
	$(if $(SKY130_NAME),signoff run $(SKY130_SIGNOFF) -j $(SIGNOFF_THREADS) || status=1;) \
	$(MAKE) --no-print-directory power-runs || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# Every level in turn, release 1.0 first; both run even if the first fails
signoff:
	status=0; \
	$(MAKE) --no-print-directory LEVEL=release signoff-level || status=1; \
	$(MAKE) --no-print-directory LEVEL=four_lane signoff-level || status=1; \
	$(MAKE) --no-print-directory LEVEL=four_lane_130 signoff-level || status=1; \
	exit $$status

# FOOTPRINT
# The speed grade takes release 1.1's place on the chip, so its abstract must equal the derivative's in size, pins
# and obstructions. Both are written from the same stage's database by the view script. The placed comparison runs in
# CI with a pin moved by one grid step as its bad input, and the final one runs with the grade's own checks.
FOOTPRINT_REFERENCE := $(BUILD)/ihp_four_lane
FOOTPRINT_STAGE_DB = $1/flow/results/ihp-sg13g2/incheon_qtr/base/$2.odb
write_abstract = mkdir -p $2 && VIEWS_DB=$1 VIEWS_OUT=$2 $(LAYOUT_EXE) -threads $(THREADS) -no_init -exit flow/ihp/abstract.tcl \
  > $2/abstract.log 2>&1 || { tail -20 $2/abstract.log; exit 1; }
compare_footprint = $(call write_abstract,$(call FOOTPRINT_STAGE_DB,$(FOOTPRINT_REFERENCE),$1),$(IHP_DIR)/footprint/$1/reference) && \
  $(call write_abstract,$(call FOOTPRINT_STAGE_DB,$(IHP_DIR),$1),$(IHP_DIR)/footprint/$1/grade) && \
  python3 checks/footprint.py --reference $(IHP_DIR)/footprint/$1/reference/incheon_qtr.lef \
    --candidate $(IHP_DIR)/footprint/$1/grade/incheon_qtr.lef --label "$1, against the derivative"

check-footprint: $(IHP_DEF)
	$(MAKE) --no-print-directory LEVEL=four_lane place
	$(call compare_footprint,3_place)
	python3 tests/cases/footprint_cases.py $(IHP_DIR)/footprint/cases $(IHP_DIR)/footprint/3_place/grade/incheon_qtr.lef
	if python3 checks/footprint.py --reference $(IHP_DIR)/footprint/3_place/reference/incheon_qtr.lef \
	  --candidate $(IHP_DIR)/footprint/cases/moved_pin.lef > $(IHP_DIR)/footprint/cases/moved_pin.log 2>&1; then \
	  echo "footprint: passed a pin moved by one grid step"; exit 1; fi
	grep -q "1 shapes only in the reference" $(IHP_DIR)/footprint/cases/moved_pin.log
	@echo "footprint: failed on a pin moved by one grid step, as it should"

check-footprint-final: $(IHP_FINAL_DEF)
	$(MAKE) --no-print-directory LEVEL=four_lane final
	$(call compare_footprint,6_final)

# EQUIVALENCE
IHP_EQUIVALENCE := $(IHP_DIR)/equivalence
equivalence: $(IHP_EQUIVALENCE)/passed

$(IHP_EQUIVALENCE)/inputs.sha256: FORCE $(IHP_DEF)
	@$(STAMP) $@ "$(SYNTH_DEFINES)" $(IHP_RTL) $(IHP_PLACE)/incheon_qtr.v $(IHP_SYNTH_LIBS) tools/tools.mk

$(IHP_EQUIVALENCE)/passed: $(IHP_EQUIVALENCE)/inputs.sha256
	$(call check_equivalence,$(IHP_EQUIVALENCE)/work,incheon_qtr,$(abspath $(IHP_RTL)),$(IHP_PLACE)/incheon_qtr.v,$(IHP_SYNTH_LIBS),$(IHP_SYNTH)/stages)
	touch $@

# EARLY SIGN-OFF
early: $(IHP_DEF) $(if $(SKY130_NAME),$(SKY130_NETLIST))
	status=0; \
	signoff run $(IHP_SIGNOFF) -j $(THREADS) --early $(IHP_DEF) --out $(BUILD)/signoff/$(IHP_NAME).early || status=1; \
	$(if $(SKY130_NAME),signoff run $(SKY130_SIGNOFF) -j $(THREADS) --early $(SKY130_NETLIST) --out $(BUILD)/signoff/$(SKY130_NAME).early || status=1;) \
	exit $$status
