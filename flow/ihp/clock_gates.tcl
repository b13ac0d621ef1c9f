# CLOCK GATES
# The lane gates and the shared gates sit in one row at the core centre, the first level below the clock root, so
# every gated trunk starts from the same point and the idle state stops it there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set named [lmap inst [$block getInsts] { if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue; list [$inst getName] $inst }]
set gates [lmap entry [lsort -index 0 $named] { lindex $entry 1 }]
set pitch [expr {2 * [[[lindex $gates 0] getMaster] getWidth]}]
set x [expr {([$core xMin] + [$core xMax]) / 2 - [llength $gates] * $pitch / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach gate $gates {
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set x [expr {$x + $pitch}]
}
puts "Clock gates at the centre: [llength $gates]"
