source [file join [file dirname [info script]] clock_session.tcl]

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

# TRUNK AND SUBTREES
# Each sink is traced back through the tree's buffers and inverters to the clock gate above it, or to the port
proc driver_pin {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} { return $other }
  }
  return ""
}
set gate_of [dict create]
set gate_sinks [dict create]
foreach pin [lsort -unique $sinks] {
  set trace $pin
  set gate ungated
  while {[set driver [driver_pin $trace]] ne ""} {
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[dict exists $gate_of $cell_name]} { set gate [dict get $gate_of $cell_name]; break }
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_slgcp_1"} { set gate $cell_name; break }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { break }
    set trace [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  dict lappend gate_sinks $gate [get_property $pin arrival_max_rise]
}
dict for {gate arrivals} $gate_sinks {
  set arrivals [lsearch -all -inline -not -exact $arrivals INF]
  set trunk [expr {$gate eq "ungated" ? 0.0 : [get_property [get_pins $gate/CLK] arrival_max_rise]}]
  if {![llength $arrivals]} {
    puts $out [join [list gate $gate - - -] \t]
    continue
  }
  set range "[tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]"
  puts $out [join [list gate $gate $trunk $range -] \t]
}

# RAM CLOCKS AGAINST THEIR CAPTURE REGISTERS
# Each SRAM clock pin, and the earliest clock arrival of the registers that its read data reaches through logic
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
}
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    set front [get_pins -quiet $name/${port}_DOUT*]
    if {![llength $clock_pin] || ![llength $front]} continue
    set captures {}
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
      set next {}
      foreach output $front {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output]] {
          if {[get_property $load direction] ne "input"} continue
          set cell [get_full_name [get_cells -of_objects $load]]
          if {[dict exists $seen $cell]} continue
          dict set seen $cell 1
          if {[dict exists $registers $cell]} {
            lappend captures [dict get $registers $cell]
          } elseif {![string match RM_IHPSG13_* [get_property [get_cells $cell] ref_name]]} {
            lappend next {*}[get_pins -quiet -of_objects [get_cells $cell] -filter "direction == output"]
          }
        }
      }
      set front $next
    }
    set captures [lsearch -all -inline -not -exact $captures INF]
    set earliest [expr {[llength $captures] ? [tcl::mathfunc::min {*}$captures] : "-"}]
    puts $out [join [list ram [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise] $earliest [llength $captures]] \t]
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
