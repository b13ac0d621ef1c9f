# LIBRARIES AND LAYOUT
foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_def $::env(CLOCK_DEF)

# PARASITICS
# Without extracted parasitics the placed layout gets the platform's wire estimates.
if {$::env(CLOCK_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_SPEF)] 1]
  read_spef $::env(CLOCK_SPEF)
  sta::set_path_divider /
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
}

# CONSTRAINTS
# An ideal clock would take its slew and arrival from the SDC instead of the tree, so every clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
