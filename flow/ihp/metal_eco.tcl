source [file dirname [info script]]/metal_eco_session.tcl
source [file dirname [info script]]/global_route.tcl
set block [ord::get_db_block]
set out $::env(METAL_ECO_OUT)
file mkdir $out
set summary [open $out/summary.txt w]

proc note {summary text} {
  puts "metal ECO: $text"
  puts $summary $text
}

# ECO LIST
# Names are taken word by word, not as Tcl lists, so the backslashes of escaped names stay as the database holds them
set new_nets {}
set moves {}
set stream [open $::env(METAL_ECO_LIST)]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} continue
  switch -- [lindex $words 0]/[llength $words] {
    net/2 { lappend new_nets [lindex $words 1] }
    move/4 { lappend moves [concat $number [lrange $words 1 3]] }
    default { error "metal ECO: line $number of $::env(METAL_ECO_LIST) is not a net or move statement: $line" }
  }
}
close $stream
if {![llength $moves]} { error "metal ECO: $::env(METAL_ECO_LIST) moves no pin" }

# CHECKS AGAINST THE BASE LAYOUT
# Every pin must stand on the net that the list gives as its start, so that a list is never applied to another layout
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} { error "metal ECO: new net $name exists already" }
}
set edits {}
foreach move $moves {
  lassign $move number pin from to
  if {![regexp {^(.+)/([^/]+)$} $pin -> instance_name terminal]} { error "metal ECO: line $number: $pin is not INSTANCE/PIN" }
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} { error "metal ECO: line $number: no instance $instance_name" }
  set iterm [$instance findITerm $terminal]
  if {$iterm eq "NULL"} { error "metal ECO: line $number: $instance_name has no pin $terminal" }
  if {[$iterm getSigType] in {POWER GROUND}} { error "metal ECO: line $number: $pin is a supply pin" }
  set current [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
  if {$current ne $from} { error "metal ECO: line $number: $pin is on $current, not on $from" }
  if {$to ne "-" && $to ni $new_nets && [$block findNet $to] eq "NULL"} { error "metal ECO: line $number: no net $to" }
  lappend edits [list $iterm $from $to]
}

# TIMING BEFORE
proc timing_figures {pins} {
  set figures [list [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]]]
  foreach pin $pins {
    lappend figures [format %.3f [get_property [get_pins $pin] slack_max]] [format %.3f [get_property [get_pins $pin] slack_min]]
  }
  return $figures
}
set sinks {}
foreach move $moves {
  set pin [lindex $move 1]
  if {![string match spare_* $pin] && [lindex $move 3] ne "-"} { lappend sinks $pin }
}
read_parasitics $out
set before [timing_figures $sinks]

# EDITS
# Spares, their ties and tie nets are dont_touch, and the database refuses to disconnect their pins, so the cells'
# flag is cleared for the edit and set again afterwards.
global_route -start_incremental
foreach name $new_nets {
  odb::dbNet_create $block $name
}
set touched {}
set cleared {}
foreach edit $edits {
  lassign $edit iterm from to
  set instance [$iterm getInst]
  if {[$instance isDoNotTouch]} {
    $instance setDoNotTouch 0
    lappend cleared $instance
  }
  if {$from ne "-"} {
    [$iterm getNet] setDoNotTouch 0
    dict set touched $from 1
  }
  $iterm disconnect
  if {$to ne "-"} {
    $iterm connect [$block findNet $to]
    dict set touched $to 1
  }
}
foreach instance $cleared {
  $instance setDoNotTouch 1
}

# NETS AFTER THE EDITS
# A freed tie net keeps its tie cell as driver, without load or wire. Removing the net would leave the tie cell with
# no connection at all, and the sign-off's frozen check then counts it as a removed cell. A net left with no pin is
# removed, and every other touched net must have one driver and at least one load.
set freed {}
set rerouted {}
dict for {name _} $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {!$loads && $drivers <= 1} {
    if {!$drivers} { odb::dbNet_destroy $net }
    lappend freed $name
    continue
  }
  if {$drivers != 1} { error "metal ECO: net $name has $drivers drivers after the edits" }
  lappend rerouted $name
}
note $summary "pins moved [llength $edits], nets added [llength $new_nets], nets freed [llength $freed] ([join $freed {, }])"
note $summary "nets rerouted [llength $rerouted] ([join $rerouted {, }])"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set report [open $out/route_drc.rpt]
set text [read $report]
close $report
set violations [llength [regexp -all -line -inline {^violation type} $text]]
if {!$violations && [string trim $text] ne ""} { error "metal ECO: unread router report $out/route_drc.rpt" }

# A metal-only fix cannot add a diode, so an antenna violation is reported and fails the stage
set antennas [check_antennas]
note $summary "router violations $violations, antenna violations $antennas"

# TIMING AFTER
read_parasitics $out
set after [timing_figures $sinks]
note $summary "worst setup slack [lindex $before 0] ns before, [lindex $after 0] ns after"
note $summary "worst hold slack [lindex $before 1] ns before, [lindex $after 1] ns after"
foreach pin $sinks {before_setup before_hold} [lrange $before 2 end] {after_setup after_hold} [lrange $after 2 end] {
  note $summary "$pin setup slack $before_setup ns before, $after_setup ns after; hold slack $before_hold ns before, $after_hold ns after"
}
close $summary

write_db $::env(METAL_ECO_RESULT)
if {$violations || $antennas} { error "metal ECO: $violations router and $antennas antenna violations" }
