source [file join [file dirname [info script]] clock_session.tcl]

# CLOCK NETWORK
# STA's clock network: every pin the SDC's clocks reach through wires and combinational arcs, up to the sinks.
set top [sta::top_instance]
set network {}
foreach port [get_ports *] {
  set pin [$top find_pin [get_name $port]]
  if {[sta::is_clock $pin]} { lappend network $pin }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend network $pin }
}

# SLEWS
set out [open $::env(CLOCK_OUT) w]
set read {}
foreach pin $network {
  set name [get_full_name $pin]
  dict set read $name 1
  if {[get_property $pin is_port]} {
    set kind port
  } else {
    set kind [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  }
  puts $out [join [list pin $name $kind [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] \t]
}

# SINKS
# A register or SRAM clock pin that the network misses would go unread, so each one is reported.
set sinks [all_registers -clock_pins]
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} { lappend sinks $pin }
  }
}
foreach pin [lsort -unique $sinks] {
  set name [get_full_name $pin]
  if {![dict exists $read $name]} { puts $out [join [list missed $name] \t] }
}

# ANNOTATION
# A clock net that the SPEF leaves out would be timed without its wire, so its driver is reported.
if {$::env(CLOCK_SPEF) ne ""} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $text \n] {
    if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
  }
  foreach pin $network {
    set name [get_full_name $pin]
    if {[dict exists $unannotated $name]} { puts $out [join [list unannotated $name] \t] }
  }
}
puts $out done
close $out
