# LIBRARIES AND LAYOUT
foreach lib $::env(ENDPOINT_LIBS) { read_liberty $lib }
if {[file extension $::env(ENDPOINT_LAYOUT)] eq ".odb"} {
  read_db $::env(ENDPOINT_LAYOUT)
} else {
  foreach lef $::env(ENDPOINT_LEFS) { read_lef $lef }
  read_def $::env(ENDPOINT_LAYOUT)
}

# PARASITICS
if {[info exists ::env(ENDPOINT_SPEF)] && $::env(ENDPOINT_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ENDPOINT_SPEF)] 1]
  read_spef $::env(ENDPOINT_SPEF)
  sta::set_path_divider /
} else {
  source $::env(ENDPOINT_RC)
  estimate_parasitics -placement
}

# CLOCKS
# A port net that still reaches many register clock pins has no tree yet, so its clock stays ideal. Propagating it
# would put the whole unbuffered net into every launch and capture.
set clocks [expr {[info exists ::env(ENDPOINT_CLOCKS)] ? $::env(ENDPOINT_CLOCKS) : "auto"}]
if {$clocks eq "auto"} {
  set clocks propagated
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL"} continue
    set loads [$net getITerms]
    set clock_pins [lsearch -all -inline [lmap pin $loads { [$pin getMTerm] getName }] CLK]
    if {[llength $loads] > 64 && [llength $clock_pins]} {
      puts "endpoint slacks: [$port getName] drives [llength $loads] pins directly"
      set clocks ideal
    }
  }
}
if {$clocks ni {ideal propagated}} { error "ENDPOINT_CLOCKS must be auto, ideal or propagated, not $clocks" }
puts "endpoint slacks: $clocks clocks"

# CONSTRAINTS
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $::env(ENDPOINT_SDC)
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# ENDPOINTS
# One path for each endpoint in each path group, as the sign-off table has it. An endpoint that is both
# bounded as a crossing and timed on its own clock gets a row for each.
set delays [expr {[info exists ::env(ENDPOINT_DELAYS)] ? $::env(ENDPOINT_DELAYS) : "max"}]
set out [open $::env(ENDPOINT_OUT) w]
foreach delay $delays {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  puts "endpoint slacks: $delay [llength $ends] path ends"
  foreach path_end $ends {
    set end [$path_end pin]
    set start [get_property $path_end startpoint]
    set slack [format %.6f [sta::time_sta_ui [$path_end slack]]]
    puts $out [join [list slack $delay [$path_end check_role] [$end is_top_level_port] $slack [get_full_name $end] \
      [get_full_name $start]] \t]
  }
}
puts $out end
close $out
