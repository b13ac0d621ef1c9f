# INPUTS
# Each level's checks read its own layout and runs; the release keeps the folders that it was signed off with
CHECKS_DIR = $(if $(filter release,$(LEVEL)),build/checks,build/checks_$(LEVEL))
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_DEF ?= $(IHP_DIR)/final/incheon_qtr.def
CHECK_GDS ?= $(IHP_DIR)/final/incheon_qtr.gds
CHECK_NETLIST ?= $(IHP_DIR)/final/incheon_qtr.v
CHECK_PLACED_DEF ?= $(IHP_DIR)/place/incheon_qtr.def
CHECK_PLACED_NETLIST ?= $(IHP_DIR)/place/incheon_qtr.v
SIGNOFF_RUN ?= build/signoff/$(IHP_NAME)
POWER_RUNS = $(if $(filter release,$(LEVEL)),build/signoff/power,build/signoff/$(IHP_NAME).power)
POWER_IDLE_RUN ?= $(POWER_RUNS)_idle
POWER_FULL_RUN ?= $(POWER_RUNS)_full
CHECK_FLOW_LOG ?= $(IHP_DIR)/place/flow.log
CHECK_THREADS ?= 4

CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_LEFS := $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHECK_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(CHECK_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CHECK_MODES := --mode func=$(IHP_CONSTRAINTS)/func.sdc --mode shift=$(IHP_CONSTRAINTS)/shift.sdc

.PHONY: checks check-utilization check-clock-tree check-clock-tree-placed check-clock-slew power-runs check-idle-power check-grid-current \
  check-topmetal2 check-reset-x check-reset-x-netlist check-reset-valid check-reset-valid-netlist check-loop-latency \
  check-scan check-selftest check-selftest-reset-valid check-selftest-loop-latency

# The speed grade also holds its clock-path slew, its SRAM clocks ahead of their capture registers and its final
# footprint to the derivative's
GRADE_CHECKS := $(if $(filter four_lane_130,$(LEVEL)),check-clock-slew check-footprint-final)
CLOCK_TREE_OPTIONS := $(if $(filter four_lane_130,$(LEVEL)),--ram-before-capture)
checks: check-utilization check-clock-tree check-idle-power check-grid-current check-topmetal2 check-reset-x \
  check-reset-x-netlist check-reset-valid check-reset-valid-netlist check-loop-latency check-scan $(GRADE_CHECKS)

# UTILIZATION
UTILIZATION_TARGET ?= 52
# The speed grade may add the cells that its timing needs, up to 55%
UTILIZATION_TOLERANCE ?= $(if $(filter four_lane_130,$(LEVEL)),3,2)
check-utilization:
	mkdir -p $(CHECKS_DIR)
	status=0; UTILIZATION_LEFS="$(CHECK_LEFS)" UTILIZATION_DEF=$(CHECK_DEF) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	  UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) openroad -no_init -no_splash -exit checks/utilization.tcl \
	  > $(CHECKS_DIR)/utilization.log 2>&1 || status=$$?; grep -v INFO $(CHECKS_DIR)/utilization.log; exit $$status

# CLOCK INSERTION AND SKEW
# The routed layout with the sign-off run's parasitics; the placed one, before routing, with estimates
check-clock-tree:
	python3 checks/clock_tree.py --def $(CHECK_DEF) --spef $(SIGNOFF_RUN)/parasitics $(CHECK_MODES) --ram-pins $(CLOCK_RAM_PINS) \
	  $(CLOCK_TREE_OPTIONS) --threads $(CHECK_THREADS) --out $(CHECKS_DIR)/clock_tree

check-clock-tree-placed:
	python3 checks/clock_tree.py --def $(CHECK_PLACED_DEF) $(CHECK_MODES) --ram-pins $(CLOCK_RAM_PINS) --threads $(CHECK_THREADS) --out $(CHECKS_DIR)/clock_tree_placed

# CLOCK-PATH SLEW
# Every pin of the clock network on the routed layout, with the sign-off run's parasitics, in every mode and corner
CLOCK_SLEW_LIMIT ?= 0.5
check-clock-slew:
	python3 checks/clock_slew.py --def $(CHECK_DEF) --spef $(SIGNOFF_RUN)/parasitics $(CHECK_MODES) --limit $(CLOCK_SLEW_LIMIT) \
	  --threads $(CHECK_THREADS) --out $(CHECKS_DIR)/clock_slew

# IDLE POWER
# The sign-off command's power check, once for each bench run, on the same layout
power-runs:
	signoff run $(IHP_SIGNOFF) --only power -j $(CHECK_THREADS) -D power_test=idle --out $(POWER_IDLE_RUN)
	signoff run $(IHP_SIGNOFF) --only power -j $(CHECK_THREADS) -D power_test=workload --out $(POWER_FULL_RUN)

check-idle-power:
	python3 checks/idle_power.py $(POWER_IDLE_RUN)/report.json $(POWER_FULL_RUN)/report.json

# GRID CURRENT DENSITY
check-grid-current:
	python3 checks/grid_current.py --def $(CHECK_DEF) --ir $(SIGNOFF_RUN)/ir --out $(CHECKS_DIR)/grid_current

# TOPMETAL2
check-topmetal2:
	$(CHECKS_PYTHON) checks/topmetal2.py $(CHECK_GDS)

# RESET SIMULATION
# The RTL's file list is design.json's, with paths from the project's root
check-reset-x:
	mkdir -p $(CHECKS_DIR)/reset_x
	printf '%s\n' $$(python3 scripts/design_files.py $(IHP_DESIGN)) tests/reset_x_tb.sv > $(CHECKS_DIR)/reset_x/rtl.f
	$(CHECK_SIM) -f $(CHECKS_DIR)/reset_x/rtl.f --top reset_x_tb > $(CHECKS_DIR)/reset_x/rtl.log 2>&1 \
	  || { tail -30 $(CHECKS_DIR)/reset_x/rtl.log; exit 1; }
	tail -1 $(CHECKS_DIR)/reset_x/rtl.log

check-reset-x-netlist:
	mkdir -p $(CHECKS_DIR)/reset_x
	$(CHECK_SIM) $(CHECK_NETLIST) tests/reset_x_tb.sv --top reset_x_tb > $(CHECKS_DIR)/reset_x/netlist.log 2>&1 \
	  || { tail -30 $(CHECKS_DIR)/reset_x/netlist.log; exit 1; }
	tail -1 $(CHECKS_DIR)/reset_x/netlist.log

# SAMPLE VALID STAGES THROUGH A CORE RESET
# The bench reads its stage taps from valid_taps.svh, written from the RTL's names or from the netlist's flops. A
# stage whose flop lost its name in the netlist is reported as skipped, and the others are still checked.
RESET_VALID_DIR := $(CHECKS_DIR)/reset_valid
check-reset-valid:
	mkdir -p $(RESET_VALID_DIR)/rtl
	python3 tests/valid_taps.py --rtl rtl/incheon_qtr.sv $(foreach define,$(SYNTH_DEFINES),--define $(define)) --out $(RESET_VALID_DIR)/rtl/valid_taps.svh
	printf '%s\n' $$(python3 scripts/design_files.py $(IHP_DESIGN)) tests/reset_valid_tb.sv > $(RESET_VALID_DIR)/rtl/rtl.f
	$(CHECK_SIM) -I $(RESET_VALID_DIR)/rtl -f $(RESET_VALID_DIR)/rtl/rtl.f --top reset_valid_tb > $(RESET_VALID_DIR)/rtl/sim.log 2>&1 \
	  || { tail -30 $(RESET_VALID_DIR)/rtl/sim.log; exit 1; }
	grep -E "^first sample|passed" $(RESET_VALID_DIR)/rtl/sim.log
	grep -q "reset valid check passed" $(RESET_VALID_DIR)/rtl/sim.log

check-reset-valid-netlist:
	mkdir -p $(RESET_VALID_DIR)/netlist
	python3 tests/valid_taps.py --netlist $(CHECK_NETLIST) --out $(RESET_VALID_DIR)/netlist/valid_taps.svh
	$(CHECK_SIM) -I $(RESET_VALID_DIR)/netlist $(CHECK_NETLIST) tests/reset_valid_tb.sv --top reset_valid_tb \
	  > $(RESET_VALID_DIR)/netlist/sim.log 2>&1 || { tail -30 $(RESET_VALID_DIR)/netlist/sim.log; exit 1; }
	grep -E "skipped|^first sample|passed" $(RESET_VALID_DIR)/netlist/sim.log
	grep -q "reset valid check passed" $(RESET_VALID_DIR)/netlist/sim.log

# LOOP LATENCY AT THE LANES
# The bench's latency run on the RTL, with a probe bound into the design. The probe is compiled only here, never
# into the sign-off bench, whose design check refuses references into the design.
LOOP_LATENCY_DIR := $(CHECKS_DIR)/loop_latency
LOOP_LATENCY_FILES = $$(python3 scripts/design_files.py $(IHP_DESIGN)) model/qtr_model.sv tb/qtr_tb.sv \
  tests/loop_latency_probe.sv
check-loop-latency:
	mkdir -p $(LOOP_LATENCY_DIR)
	printf '%s\n' $(LOOP_LATENCY_FILES) > $(LOOP_LATENCY_DIR)/rtl.f
	$(CHECK_SIM) -f $(LOOP_LATENCY_DIR)/rtl.f --top qtr_tb +test=latency > $(LOOP_LATENCY_DIR)/latency.log 2>&1 \
	  || { grep -E "FAIL|ERROR" $(LOOP_LATENCY_DIR)/latency.log | head -30; exit 1; }
	grep -E "probe: (lane [0-9]+,|LOOP_LATENCY|largest|passed)|^BENCH" $(LOOP_LATENCY_DIR)/latency.log
	grep -q "^BENCH PASS" $(LOOP_LATENCY_DIR)/latency.log
	grep -q "loop latency probe: passed" $(LOOP_LATENCY_DIR)/latency.log

# SCAN SHIFT
# The chains are traced in the netlist, their lengths compared with the flow's report, and then shifted through
check-scan:
	mkdir -p $(CHECKS_DIR)/scan
	python3 checks/scan_chains.py $(CHECK_NETLIST) --flow-log $(CHECK_FLOW_LOG) --plusargs $(CHECKS_DIR)/scan/chains.f
	$(CHECK_SIM) $(CHECK_NETLIST) tests/scan_shift_tb.sv -f $(CHECKS_DIR)/scan/chains.f --top scan_shift_tb \
	  > $(CHECKS_DIR)/scan/shift.log 2>&1 || { tail -30 $(CHECKS_DIR)/scan/shift.log; exit 1; }
	grep -E "^chain|passed" $(CHECKS_DIR)/scan/shift.log

# SELF TEST
# Each check must fail on its bad input, for the stated reason, and pass where a good input exists.
SELFTEST := $(CURDIR)/$(CHECKS_DIR)/selftest
expect_fail = { if $1 > $(SELFTEST)/$2.log 2>&1; then echo "$2: passed a bad input"; exit 1; fi; \
  grep -q -- "$3" $(SELFTEST)/$2.log || { tail -20 $(SELFTEST)/$2.log; echo "$2: failed for another reason"; exit 1; }; \
  echo "$2: failed as it should"; }
expect_pass = { $1 > $(SELFTEST)/$2.log 2>&1 || { tail -20 $(SELFTEST)/$2.log; echo "$2: failed a good input"; exit 1; }; \
  echo "$2: passed as it should"; }

check_views = python3 checks/views.py --top block --netlist $(SELFTEST)/views/block.v --lef $(SELFTEST)/views/block.lef \
  --die 0 0 20 10 --slow $(SELFTEST)/views/slow.lib --typical $(SELFTEST)/views/typical.lib --fast $(SELFTEST)/views/$1.lib --clock clk

top_read = python3 checks/top_read.py --block block --netlist $(SELFTEST)/views/block.v --tech-lef $(CHECK_PLATFORM)/lef/sg13g2_tech.lef \
  --lef $(SELFTEST)/views/block.lef --cells $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --model $(SELFTEST)/views/$1.lib \
  --constraints $(SELFTEST)/views/block.sdc --reference $(SELFTEST)/views/$2.tsv --clocks clk --bound 0.17 --early-scale 0.904762 \
  --label "block slow" --tool $(LAYOUT_EXE) --out $(SELFTEST)/top_$1_$2

eco_list = python3 checks/eco_list.py --list $(SELFTEST)/eco_list/spare_buffer.eco --base-def $(SELFTEST)/eco_list/base.def \
  --eco-def $(SELFTEST)/eco_list/$1.def

check-selftest: $(CHECK_PLACED_DEF)
	rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@$(call expect_fail,env UTILIZATION_LEFS="$(CHECK_LEFS)" UTILIZATION_DEF=tests/cases/utilization_sparse.def \
	  openroad -no_init -no_splash -exit checks/utilization.tcl,utilization_sparse,utilization: FAIL)
	@$(call expect_pass,env UTILIZATION_LEFS="$(CHECK_LEFS)" UTILIZATION_DEF=tests/cases/utilization_sparse.def \
	  UTILIZATION_TARGET=38 openroad -no_init -no_splash -exit checks/utilization.tcl,utilization_sparse_target)
	@$(call expect_fail,python3 checks/clock_tree.py --def $(CHECK_PLACED_DEF) $(CHECK_MODES) --corner slow_1p08V_125C \
	  --out $(SELFTEST)/clock_tree,clock_tree_untreed,core_clk func slow_1p08V_125C: insertion)
	@$(call expect_fail,python3 checks/clock_slew.py --def $(CHECK_PLACED_DEF) $(CHECK_MODES) --corner slow_1p08V_125C \
	  --limit $(CLOCK_SLEW_LIMIT) --threads $(CHECK_THREADS) --out $(SELFTEST)/clock_slew,clock_slew_untreed,clock slew: FAIL func slow_1p08V_125C: [0-9]* pins over)
	@$(call expect_fail,python3 checks/idle_power.py tests/cases/power/idle_high.json tests/cases/power/workload.json,idle_power_high,idle power: FAIL)
	@$(call expect_pass,python3 checks/idle_power.py tests/cases/power/idle_low.json tests/cases/power/workload.json,idle_power_low)
	@$(call expect_fail,python3 checks/grid_current.py --def tests/cases/grid/strap.def --ir tests/cases/grid/over \
	  --out $(SELFTEST)/grid_over,grid_current_over,FAIL VDD Metal5)
	@$(call expect_pass,python3 checks/grid_current.py --def tests/cases/grid/strap.def --ir tests/cases/grid/within \
	  --out $(SELFTEST)/grid_within,grid_current_within)
	$(CHECKS_PYTHON) tests/cases/topmetal2_layouts.py $(SELFTEST)
	@$(call expect_fail,$(CHECKS_PYTHON) checks/topmetal2.py $(SELFTEST)/topmetal2_near.gds,topmetal2_near,TM2.bR: 2 places)
	@$(call expect_fail,$(CHECKS_PYTHON) checks/topmetal2.py $(SELFTEST)/topmetal2_apart.gds,topmetal2_apart,TM2.bR: 0 places)
	@$(call expect_pass,$(CHECKS_PYTHON) checks/topmetal2.py $(SELFTEST)/topmetal2_clean.gds,topmetal2_clean)
	python3 tests/cases/eco_list_cases.py $(SELFTEST)/eco_list
	@$(call expect_pass,$(call eco_list,eco),eco_list_buffer)
	@$(call expect_fail,$(call eco_list,eco_unlisted),eco_list_unlisted,FAIL net result changed but the list does not name it)
	@$(call expect_fail,$(call eco_list,eco_tie_open),eco_list_tie_open,FAIL instance spare_0_tie has no connection left)
	@$(call expect_fail,$(call eco_list,base),eco_list_not_applied,FAIL net buffer_out is named in the list but unchanged)
	@$(call expect_fail,$(call eco_list,eco_cut),eco_list_cut,eco_cut.def has no END NETS)
	python3 tests/cases/views_block.py $(SELFTEST)/views
	@$(call expect_pass,$(call check_views,fast),views_block)
	@$(call expect_fail,$(call check_views,fast_without_q),views_without_port,fast Liberty lacks 1 ports)
	@$(call expect_fail,$(call check_views,fast_slower),views_fast_slower,not faster at the fast corner)
	python3 tests/cases/top_block.py $(SELFTEST)/views
	@$(call expect_pass,$(call top_read,slow,reference),top_read_block)
	@$(call expect_fail,$(call top_read,slow,reference_tight),top_read_optimistic,q setup: 6.400 ns at the top)
	@$(call expect_fail,$(call top_read,slow_untimed_q,reference),top_read_no_arc,q setup: no arc in the model)
	mkdir -p $(SELFTEST)/fault && cp -r rtl tests $(SELFTEST)/fault/
	patch -s -d $(SELFTEST)/fault -p1 < tests/cases/reset_x_pslverr.patch
	printf '%s\n' $$(python3 scripts/design_files.py $(IHP_DESIGN)) tests/reset_x_tb.sv > $(SELFTEST)/fault/rtl.f
	@$(call expect_fail,(cd $(SELFTEST)/fault && $(CHECK_SIM) -f rtl.f --top reset_x_tb),reset_x_pslverr,unknown control outputs)
	python3 tests/cases/scan_crossed.py $(CHECK_PLACED_NETLIST) $(SELFTEST)/crossed.v
	python3 checks/scan_chains.py $(CHECK_PLACED_NETLIST) --plusargs $(SELFTEST)/chains.f > $(SELFTEST)/chains.log
	@$(call expect_fail,python3 checks/scan_chains.py $(SELFTEST)/crossed.v,scan_trace_crossed,chain 3 splits or ends)
	@$(call expect_fail,$(CHECK_SIM) $(SELFTEST)/crossed.v tests/scan_shift_tb.sv -f $(SELFTEST)/chains.f --top scan_shift_tb,scan_shift_crossed,2 scan chains failed)
	@$(MAKE) --no-print-directory check-selftest-reset-valid check-selftest-loop-latency
	@echo "check-selftest: every check failed its bad input"

check-selftest-reset-valid:
	rm -rf $(SELFTEST)/reset_valid && mkdir -p $(SELFTEST)/reset_valid && cp -r rtl tests $(SELFTEST)/reset_valid/
	patch -s -d $(SELFTEST)/reset_valid -p1 < tests/cases/reset_valid_input.patch
	python3 tests/valid_taps.py --rtl rtl/incheon_qtr.sv $(foreach define,$(SYNTH_DEFINES),--define $(define)) --out $(SELFTEST)/reset_valid/valid_taps.svh > /dev/null
	printf '%s\n' $$(python3 scripts/design_files.py $(IHP_DESIGN)) tests/reset_valid_tb.sv > $(SELFTEST)/reset_valid/rtl.f
	@$(call expect_fail,(cd $(SELFTEST)/reset_valid && $(CHECK_SIM) -I . -f rtl.f --top reset_valid_tb),reset_valid_input,u_frontend.input_valid is 1 after core edge)
	mkdir -p $(SELFTEST)/reset_valid/three_lanes
	python3 tests/valid_taps.py --rtl rtl/incheon_qtr.sv --out $(SELFTEST)/reset_valid/three_lanes/valid_taps.svh > /dev/null
	@$(call expect_fail,$(CHECK_SIM) -DQTR_NUM_LANES=4 -I $(SELFTEST)/reset_valid/three_lanes -f $(SELFTEST)/reset_valid/rtl.f \
	  --top reset_valid_tb,reset_valid_lane_count,the taps name 3)

check-selftest-loop-latency:
	rm -rf $(SELFTEST)/loop_latency && mkdir -p $(SELFTEST)/loop_latency && cp -r rtl tests tb model $(SELFTEST)/loop_latency/
	patch -s -d $(SELFTEST)/loop_latency -p1 < tests/cases/loop_latency_late_rate.patch
	printf '%s\n' $(LOOP_LATENCY_FILES) > $(SELFTEST)/loop_latency/rtl.f
	@$(call expect_fail,(cd $(SELFTEST)/loop_latency && $(CHECK_SIM) -f rtl.f --top qtr_tb +test=latency),loop_latency_late_rate,the lanes gave 24 and 24)
	printf '%s\n' $$(python3 scripts/design_files.py $(IHP_DESIGN)) tests/reset_x_tb.sv tests/loop_latency_probe.sv \
	  > $(SELFTEST)/loop_latency/no_dump.f
	@$(call expect_fail,$(CHECK_SIM) -f $(SELFTEST)/loop_latency/no_dump.f --top reset_x_tb,loop_latency_no_dump,no dump reached its rate load)
	printf '%s\n' $(LOOP_LATENCY_FILES) > $(SELFTEST)/loop_latency/workload.f
	@$(call expect_fail,$(CHECK_SIM) -f $(SELFTEST)/loop_latency/workload.f --top qtr_tb +test=workload,loop_latency_no_group,no coincident group of all)
