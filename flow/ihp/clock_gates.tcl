# CLOCK GATES
# The lane gates and the shared gates sit in one row at the core centre, the first level below the clock root, so
# every gated trunk starts from the same point and the idle state stops it there. They are fixed, because the tree
# builder otherwise moves each gate towards the middle of its own registers and the trunks then start apart.
set block [ord::get_db_block]
set core [$block getCoreArea]
set named [lmap inst [$block getInsts] { if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue; list [$inst getName] $inst }]
set gates [lmap entry [lsort -index 0 $named] { lindex $entry 1 }]
set pitch [expr {2 * [[[lindex $gates 0] getMaster] getWidth]}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

set centre_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $middle_y && $middle_y < [$box yMax] && [$box xMin] <= $middle_x && $middle_x < [$box xMax]} { set centre_row $row }
}
if {$centre_row eq ""} { error "no row at the core centre" }
set row_box [$centre_row getBBox]
set site_width [[$centre_row getSite] getWidth]
set x [expr {$middle_x - [llength $gates] * $pitch / 2}]
set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]

foreach gate $gates {
  $gate setOrient [$centre_row getOrient]
  $gate setLocation $x [$row_box yMin]
  $gate setPlacementStatus FIRM
  set x [expr {$x + $pitch}]
}
puts "Clock gates at the centre: [llength $gates]"
