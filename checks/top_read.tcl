read_lef $::env(TOP_TECH_LEF)
read_lef $::env(TOP_BLOCK_LEF)
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_NAME)
read_sdc $::env(TOP_SDC)

# WORST SLACK AT EACH PORT
set target [open $::env(TOP_OUT) w]
puts $target "port\tdirection\tsetup\thold"
foreach port [get_ports *] {
  puts $target [join [list [get_full_name $port] [get_property $port direction] [get_property $port slack_max] \
    [get_property $port slack_min]] \t]
}
close $target
