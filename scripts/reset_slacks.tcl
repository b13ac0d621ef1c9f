# Shift-mode slack of the core reset port's paths on a placed or clock-tree database, by estimated parasitics:
# the clock gates' enables and every recovery pin that the port reaches.
#   RESET_DB=4_cts.odb RESET_SDC=shift.sdc RESET_LIBS="..." RESET_RC=setRC.tcl $LAYOUT_EXE -no_init -exit reset_slacks.tcl
# with the layout tool of tools/tools.mk, since the clock-tree database is in its own format.
foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
read_db $::env(RESET_DB)
source $::env(RESET_RC)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
if {[llength [get_cells -quiet -hierarchical *core_reset_buffer*]] || [llength [get_cells -quiet -hierarchical *cts*]]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ENDPOINT GROUPS
set port [get_ports core_rst_n]
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "direction == input"]
set gate_pins [lsearch -all -inline -not -glob [lmap pin $gate_pins { get_full_name $pin }] */CLK]
set recovery_pins [lmap pin [get_pins -quiet -hierarchical */RESET_B] { get_full_name $pin }]

proc worst_from_port {port pins} {
  set worst ""
  set count 0
  set under 0
  foreach pin $pins {
    set paths [find_timing_paths -from $port -to [get_pins $pin] -path_delay max -group_path_count 1]
    if {![llength $paths]} continue
    set slack [get_property [lindex $paths 0] slack]
    incr count
    if {$slack < 0.3} { incr under }
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $pin] }
  }
  return [list $count $under $worst]
}

puts "reset slacks: [file tail $::env(RESET_DB)] [file tail $::env(RESET_SDC)]"
foreach {label pins} [list "clock gate enables" $gate_pins] {
  lassign [worst_from_port $port $pins] count under worst
  if {!$count} { error "reset slacks: no path from core_rst_n to the $label" }
  puts [format "reset slacks: %-20s %6d pins reached, %5d under 0.3 ns, worst %7.3f ns at %s" $label $count $under {*}$worst]
}

# Recovery pins all at once: one path per endpoint from the port
set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
set count 0
set under 0
set worst ""
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  if {![string match */RESET_B $pin]} continue
  set slack [get_property $path slack]
  incr count
  if {$slack < 0.3} { incr under }
  if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $pin] }
}
if {!$count} { error "reset slacks: no path from core_rst_n to a recovery pin" }
puts [format "reset slacks: %-20s %6d pins reached, %5d under 0.3 ns, worst %7.3f ns at %s (of %d reset pins)" \
  "recovery pins" $count $under {*}$worst [llength $recovery_pins]]
report_checks -from $port -path_delay max -digits 3 -fields {slew cap fanout}
