source [file dirname [info script]]/metal_eco_session.tcl
set block [ord::get_db_block]
set out $::env(METAL_ECO_OUT)
file mkdir $out
read_parasitics $out

proc centre {instance} {
  set box [$instance getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc on_tie {instance} {
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal] && [string match *_low [[$iterm getNet] getName]]} { return 1 }
  }
  return 0
}

# SPARE GROUP
# The unused group nearest the die centre, where the loop unit's wires cross the block
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set groups {}
foreach instance [$block getInsts] {
  if {![regexp {^(spare_\w+_\d+)_0$} [$instance getName] -> group]} continue
  set second [$block findInst ${group}_1]
  if {![on_tie $instance] || ![on_tie $second]} continue
  lassign [centre $instance] x y
  lappend groups [list [expr {abs($x - $middle_x) + abs($y - $middle_y)}] $group]
}
if {![llength $groups]} { error "spare buffer: no unused spare group" }
set group [lindex [lsort -integer -index 0 $groups] 0 1]
set first [$block findInst ${group}_0]
set second [$block findInst ${group}_1]
lassign [centre $first] group_x group_y

# SINK
# An input of a combinational cell whose net has one driving cell, two or more loads and at least
# METAL_ECO_SLACK of setup slack at its driver, so that two inverter delays and the detour leave every load met
set candidates {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$instance isDoNotTouch]} continue
  if {[string match spare_* [$instance getName]]} continue
  lassign [centre $instance] x y
  set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
  foreach iterm [$instance getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    lappend candidates [list $distance [$instance getName]/[[$iterm getMTerm] getName] $net]
  }
}
set chosen ""
foreach candidate [lsort -integer -index 0 [lsort -index 1 $candidates]] {
  lassign $candidate distance pin net
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
  }
  if {[llength $drivers] != 1 || $loads < 2} continue
  set driver [lindex $drivers 0]
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {[get_property $driver_pin slack_max] < $::env(METAL_ECO_SLACK)} continue
  set chosen $candidate
  break
}
if {$chosen eq ""} { error "spare buffer: no sink near $group meets the rule" }
lassign $chosen distance pin net
set net_name [$net getName]
puts "spare buffer: $group, sink $pin on $net_name, [expr {$distance / 1000.0}] um from the group"

# LIST
proc pin_of {instance direction} {
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} { return $iterm }
  }
  error "spare buffer: [$instance getName] has no $direction pin"
}
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set first_in [pin_of $first INPUT]
set first_out [pin_of $first OUTPUT]
set second_in [pin_of $second INPUT]
set second_out [pin_of $second OUTPUT]

set list [open $::env(METAL_ECO_LIST) w]
puts $list "# Written by flow/ihp/spare_buffer_list.tcl (make metal-eco-list) from the release layout."
puts $list "# A buffer of two spare inverters of $group, inserted between $net_name and its load $pin."
puts $list "# The group is the unused one nearest the die centre. The load is the nearest input of a combinational"
puts $list "# cell whose net has one driving cell, two or more loads and $::env(METAL_ECO_SLACK) ns of setup slack at its driver."
puts $list ""
puts $list "# NEW NETS"
puts $list "net eco_spare_buffer_inner"
puts $list "net eco_spare_buffer_out"
puts $list ""
puts $list "# PIN FROM TO"
puts $list "move [pin_name $first_in] [[$first_in getNet] getName] $net_name"
puts $list "move [pin_name $first_out] - eco_spare_buffer_inner"
puts $list "move [pin_name $second_in] [[$second_in getNet] getName] eco_spare_buffer_inner"
puts $list "move [pin_name $second_out] - eco_spare_buffer_out"
puts $list "move $pin $net_name eco_spare_buffer_out"
close $list
