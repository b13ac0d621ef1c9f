# SPARE CELLS
# Each group holds ten cells for metal-only fixes, with every input on a tie-low cell of its own. The groups follow
# the cell density in tiles of the core, so that every lane region, the central cross and the corner of the shared
# units get spares in proportion to their logic.
# The spare flop is clocked from core_clk, because a register pin without a clock fails the clock tree check, and it
# is set dont_touch only after the tree is built, since a dont_touch sink can stop the tree builder.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
# 64 groups unless the design's configuration sets QTR_SPARE_GROUPS
set spare_groups [expr {[info exists ::env(QTR_SPARE_GROUPS)] ? $::env(QTR_SPARE_GROUPS) : 64}]
set spare_kit {
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_dfrbpq_1
}
set tie_master [$db findMaster sg13g2_tielo]
set clock [[$block findBTerm core_clk] getNet]

# AREAS
# The lane regions still stand here, so the cross between them is read off their edges
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ::spare_band [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set ::spare_regions {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lassign $::spare_band west south east north
  if {[$box xMin] == [$core xMin]} { set west [expr {max($west, [$box xMax])}] } else { set east [expr {min($east, [$box xMin])}] }
  if {[$box yMin] == [$core yMin]} { set south [expr {max($south, [$box yMax])}] } else { set north [expr {min($north, [$box yMin])}] }
  set ::spare_band [list $west $south $east $north]
  lappend ::spare_regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $::spare_regions]} { error "spares: no lane regions" }

proc spare_area {x y middle_x middle_y} {
  foreach region $::spare_regions {
    lassign $region name left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { return $name }
  }
  lassign $::spare_band west south east north
  if {($x >= $west && $x < $east) || ($y >= $south && $y < $north)} { return cross }
  return [expr {$y < $middle_y ? "south" : "north"}][expr {$x < $middle_x ? "west" : "east"}]
}

# CELLS BY TILE
set columns [expr {max(1, round(sqrt($spare_groups * double([$core dx]) / [$core dy])))}]
set rows [expr {max(1, round(double($spare_groups) / $columns))}]
set tile_width [expr {[$core dx] / $columns}]
set tile_height [expr {[$core dy] / $rows}]
set tiles {}
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $tile_width))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $tile_height))}]
  dict lappend tiles "$row $column" [list $x $y]
  incr total
}

# GROUP SITES
# Tiles are visited row by row, alternating direction, and the running share decides how many groups each one gets.
# A tile with several groups is cut into bands by height. A group sits on the cell nearest its band's centroid,
# so that it never lands on a RAM.
set sites {}
set share 0.0
set placed 0
for {set row 0} {$row < $rows} {incr row} {
  for {set step 0} {$step < $columns} {incr step} {
    set column [expr {$row % 2 ? $columns - 1 - $step : $step}]
    if {![dict exists $tiles "$row $column"]} continue
    set cells [lsort -integer -index 1 [dict get $tiles "$row $column"]]
    set share [expr {$share + double($spare_groups) * [llength $cells] / $total}]
    set count [expr {int(round($share)) - $placed}]
    for {set band 0} {$band < $count} {incr band} {
      set members [lrange $cells [expr {$band * [llength $cells] / $count}] [expr {($band + 1) * [llength $cells] / $count - 1}]]
      set mean_x [expr {[tcl::mathop::+ {*}[lmap cell $members { lindex $cell 0 }]] / double([llength $members])}]
      set mean_y [expr {[tcl::mathop::+ {*}[lmap cell $members { lindex $cell 1 }]] / double([llength $members])}]
      set nearest [lindex [lsort -real -index 0 [lmap cell $members {
        list [expr {abs([lindex $cell 0] - $mean_x) + abs([lindex $cell 1] - $mean_y)}] {*}$cell
      }]] 0]
      lappend sites [lrange $nearest 1 2]
    }
    incr placed $count
  }
}

# GROUPS
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set counts {}
foreach site $sites {
  lassign $site site_x site_y
  set area [spare_area $site_x $site_y $middle_x $middle_y]
  dict incr counts $area
  set group [format "spare_%s_%02d" $area [dict get $counts $area]]

  # Five cells a row on two rows, each with its tie beside it
  set x [expr {$site_x - $site_x % $site_width}]
  set y [expr {$site_y - ($site_y - [$core yMin]) % $row_height}]
  set start_x $x
  set index 0
  foreach master_name $spare_kit {
    if {$index == 5} { set x $start_x; incr y $row_height }
    set master [$db findMaster $master_name]
    set spare [odb::dbInst_create $block $master ${group}_$index]
    set tie [odb::dbInst_create $block $tie_master ${group}_${index}_tie]
    set low [odb::dbNet_create $block ${group}_${index}_low]
    [$tie findITerm L_LO] connect $low
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      [$spare findITerm [$mterm getName]] connect [expr {[$mterm getName] eq "CLK" ? $clock : $low}]
    }
    foreach inst [list $spare $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![$master isSequential] || $inst eq $tie} { $inst setDoNotTouch 1 }
      incr x [[$inst getMaster] getWidth]
    }
    $low setDoNotTouch 1
    incr index
  }
}
global_connect

dict for {area count} $counts {
  puts "Spare groups in $area: $count"
}
puts "Spare cells: [expr {[llength $sites] * [llength $spare_kit]}] in [llength $sites] groups"
