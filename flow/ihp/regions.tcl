# LANE REGIONS
# Each lane's cells are held to its corner quadrant, lanes 0 and 1 north and lanes 0 and 2 west. The placer closes a
# region to every other cell, so the quadrants stop short of a central cross that holds the shared units, the clock
# gates and the port and repair buffers. Each quadrant keeps rows for its lane's cells at 1.4 times the block's mean
# density (lane_density below), which widens the cross to about 250 um. At the mean density the cross was 67 um wide
# and every route between the lanes, the loop unit and the register file crowded into it (1,400 tracks of global
# routing overflow there). A corner without a lane goes to the shared units.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set lanes {}
set lane_areas {}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set total_area [expr {$total_area + $area}]

  # Lane clock gates stay out of the regions, since they sit at the core centre
  if {[string match sg13g2_slgcp_* [$master getName]]} continue
  if {[regexp {^(?:u_lane|g_lane\\?\[)([0-9]+)} [$inst getName] -> lane]} {
    dict lappend lanes $lane $inst
    dict set lane_areas $lane [expr {([dict exists $lane_areas $lane] ? [dict get $lane_areas $lane] : 0.0) + $area}]
  }
}
if {![dict size $lanes]} { error "no lane cells found" }

proc quadrant {core lane half_band} {
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set west [expr {$lane % 2 == 0}]
  set north [expr {$lane < 2}]
  list [expr {$west ? [$core xMin] : $middle_x + $half_band}] [expr {$north ? $middle_y + $half_band : [$core yMin]}] \
       [expr {$west ? $middle_x - $half_band : [$core xMax]}] [expr {$north ? [$core yMax] : $middle_y - $half_band}]
}

proc row_area_inside {block box} {
  lassign $box left bottom right top
  set area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min($right, [$row_box xMax]) - max($left, [$row_box xMin])}]
    set height [expr {min($top, [$row_box yMax]) - max($bottom, [$row_box yMin])}]
    if {$width > 0 && $height > 0} { set area [expr {$area + double($width) * $height}] }
  }
  return $area
}

# CROSS WIDTH
set lane_density 1.4
set row_area [row_area_inside $block [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set low 0
set high [expr {min([$core dx], [$core dy]) / 2}]
while {$high - $low > $dbu} {
  set half_band [expr {($low + $high) / 2}]
  set fits 1
  dict for {lane area} $lane_areas {
    if {[row_area_inside $block [quadrant $core $lane $half_band]] < $row_area * $area / $total_area / $lane_density} { set fits 0 }
  }
  if {$fits} { set low $half_band } else { set high $half_band }
}
set half_band $low

# A configuration may fix the cross instead. With four lanes the density rule above leaves a cross of about 480 um,
# which pushes each lane's registers into its corner and lengthens the clock tree; the lanes then fit at a lower
# density, and the shared units may spill into the quadrants, since the regions are inclusive.
if {[info exists ::env(QTR_CROSS_WIDTH)]} {
  set half_band [expr {int(round($::env(QTR_CROSS_WIDTH) * $dbu / 2.0))}]
  dict for {lane area} $lane_areas {
    if {[row_area_inside $block [quadrant $core $lane $half_band]] < $area} { error "lane $lane does not fit its quadrant" }
  }
}
puts [format "Rows %.0f um2, cells %.0f um2, central band %.0f um" \
  [expr {$row_area / $dbu / $dbu}] [expr {$total_area / $dbu / $dbu}] [expr {2.0 * $half_band / $dbu}]]

# REGIONS AND GROUPS
foreach lane [lsort -integer [dict keys $lanes]] {
  set region [odb::dbRegion_create $block lane$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[quadrant $core $lane $half_band]
  set group [odb::dbGroup_create $region lane$lane]
  foreach inst [dict get $lanes $lane] { $group addInst $inst }
  puts "Region lane$lane: [llength [dict get $lanes $lane]] cells"
}
