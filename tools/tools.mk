GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# SYNTHESIS
# $(call synthesize,top,name,output folder,constraints,libraries,technology LEF,LEFs,sources,dont use); the defines
# are SYNTH_DEFINES's, empty unless a level sets them
synthesize = env SYNTH_TOP='$1' SYNTH_NAME='$2' SYNTH_OUT='$(abspath $3)' SYNTH_SDC='$4' SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_DEFINES='$(SYNTH_DEFINES)' \
  SYNTH_LIBS='$5' SYNTH_TECH_LEF='$6' SYNTH_LEFS='$7' SYNTH_SOURCES='$8' SYNTH_DONT_USE='$9' \
  SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl > $3/synth.log 2>&1 || { tail -40 $3/synth.log; exit 1; }

# PLACE AND ROUTE
LAYOUT_EXE = $(LAYPNR)

# The tree builder spends skew on setup slack unless it is bounded. 0.3 ns leaves room under the 0.6 ns limit for
# derates and routing.
LAYOUT_CTS_ARGS = -max_skew 0.3

# EQUIVALENCE
# $(call check_equivalence,work folder,top,sources,netlist,libraries,synthesis stages)
# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder with its
# inputs one level down. scan_en is held low and the scan outputs are taken off both sides. The reference holds x
# where the RTL leaves a value open, which the netlist may fill either way. Both designs start from the resets,
# held for the specification's eight cycles, since registers without a reset may power up apart.
check_equivalence = rm -rf $1 && mkdir -p $1/in && cp -r $6 $1/in/stages && \
  $(GATESYN) ref --top $2 $(foreach define,$(SYNTH_DEFINES),-D $(define)) $(foreach lib,$5,--lib $(lib)) --remove-port scan_out -o $1/in/reference.v $3 > $1/reference.log 2>&1 && \
  python3 scripts/drop_port.py $4 scan_out > $1/in/netlist.v && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: $2" \
    "verilog_design2_top: $2" \
    "liberty_files: [$(shell printf "'%s', " $5 | sed 's/, $$//')]" \
    "mode: replace" \
    "golden_x: dont_care" \
    "coarse_cells: true" \
    "clock: [core_clk, apb_pclk]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "reset: {core_rst_n: 0, apb_presetn: 0}" \
    "reset_cycles: 8" \
    "hints: ['in/stages']" \
    "budget_wall_s: 1800" \
    "threads: $(THREADS)" > $1/job.yaml && \
  cd $$(realpath $1) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status; }

# SIMULATION OF THE OWN CHECKS
# Kit models for the simulator: cells, and the two SRAMs with their behavioral cores
CHECK_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_MODELS = $(foreach file,$(CHECK_CELL_MODELS)/sg13g2_stdcell.v $(CHECK_CELL_MODELS)/sg13g2_udp.v \
  $(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(CHECK_SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CHECK_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v,-v $(file))
CHECK_SIM = timeout 1800 $(POPPY) sim $(RTL_DEFINE_FLAGS) -DFUNCTIONAL -nospecify --timescale 1ns/1ps --seed 1 --threads $(CHECK_THREADS) $(CHECK_MODELS)
