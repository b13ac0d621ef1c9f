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
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# SINKS
# Every register clock pin, and each SRAM's clock pins, which a register query may leave out
set sinks [all_registers -clock_pins]
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} { lappend sinks $pin }
  }
}

# ARRIVALS
set out [open $::env(CLOCK_OUT) w]
foreach pin [lsort -unique $sinks] {
  set name [get_full_name $pin]
  set macro [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} {
    puts $out [join [list sink $name $macro - -] \t]
    continue
  }
  foreach clock $clocks {
    puts $out [join [list sink $name $macro $clock [get_property $pin arrival_max_rise]] \t]
  }
}

# RAM READS
# Worst setup slack of the paths that each SRAM launches, for the read path report
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  set paths [find_timing_paths -from $macro -path_delay max]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
  puts $out [join [list read [get_full_name $macro] - - $slack] \t]
}
puts $out done
close $out
