# RAM PLACEMENT
# History RAMs sit on the north and south core edges with their pins towards the core centre. Each code RAM sits on
# the west or east core edge, one channel away from its lane's history RAM, with its pins facing that channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel 100.0

set history_rams {}
set code_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(?:u_lane|g_lane\\?\[)([0-9]+)} [$inst getName] -> lane]} continue
  if {[string match RM_IHPSG13_2P_* $master]} { dict set history_rams $lane $inst }
  if {[string match RM_IHPSG13_1P_* $master]} { dict set code_rams $lane $inst }
}

# The corners hold at most four lanes; a fifth needs a new floorplan
set lanes [lsort -integer [dict keys $history_rams]]
if {[lsort -integer [dict keys $code_rams]] ne $lanes || [lindex $lanes end] > 3} {
  error "no floorplan for lanes $lanes with code RAMs in lanes [dict keys $code_rams]"
}

foreach lane $lanes {
  set history [dict get $history_rams $lane]
  set code [dict get $code_rams $lane]
  set history_width [expr {[[$history getMaster] getWidth] / double($dbu)}]
  set history_height [expr {[[$history getMaster] getHeight] / double($dbu)}]
  set code_width [expr {[[$code getMaster] getWidth] / double($dbu)}]
  set code_height [expr {[[$code getMaster] getHeight] / double($dbu)}]

  # Lanes 0 and 2 are on the west side, lanes 0 and 1 on the north side
  set west [expr {$lane % 2 == 0}]
  set north [expr {$lane < 2}]
  set history_x [expr {$west ? $core_left : $core_right - $history_width}]
  set code_x [expr {$west ? $core_left : $core_right - $code_width}]
  if {$north} {
    set history_y [expr {$core_top - $history_height}]
    set code_y [expr {$history_y - $channel - $code_height}]
    set history_orient R0
    set code_orient MX
  } else {
    set history_y $core_bottom
    set code_y [expr {$history_y + $history_height + $channel}]
    set history_orient MX
    set code_orient R0
  }

  place_macro -macro_name [$history getName] -location [list $history_x $history_y] -orientation $history_orient -exact
  place_macro -macro_name [$code getName] -location [list $code_x $code_y] -orientation $code_orient -exact
  $history setPlacementStatus FIRM
  $code setPlacementStatus FIRM
}
