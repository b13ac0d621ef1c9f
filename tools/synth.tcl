set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_LEFS)

# DESIGN
# Each entry of SYNTH_DEFINES (NAME=VALUE, from the design description) is one -define
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $::env(SYNTH_TOP) {*}$defines {*}$::env(SYNTH_SOURCES)

# Registers keep their source names and polarity, so the equivalence check and the sign-off RTL check pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cells are grouped by module and named by their path, so the floorplan can hold each lane's logic in its region.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist -flat -paths $out/$::env(SYNTH_NAME).v
