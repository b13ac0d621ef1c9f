foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_db $::env(PORTS_DB)
read_spef $::env(PORTS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

# WORST SLACK AT EACH PORT
# A port that no timed path passes reads INF, which the comparison counts as no arc.
set target [open $::env(PORTS_OUT) w]
puts $target "port\tdirection\tsetup\thold"
foreach port [get_ports *] {
  puts $target [join [list [get_full_name $port] [get_property $port direction] [get_property $port slack_max] \
    [get_property $port slack_min]] \t]
}
close $target
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
