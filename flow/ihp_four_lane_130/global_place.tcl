# The released hooks first: capture registers, clock gates, scan chains, the reset and scan-enable buffer trees, the
# spares, the end of the lane regions and the reset root
source [file join [file dirname [info script]] .. ihp global_place.tcl]

# SCAN MODE AND SCAN ENABLE PORTS
# Both nets are held constant in functional mode and reach across the die. The port buffering leaves scan_mode
# without a buffer, and repair then sized its own buffer down, which left 1.2 ns of slew at the sign-off's slow corner
# against the 1.0 ns limit, and the scan enable's port buffer left 1.06 ns at its tree's top buffers. Each port gets a
# strong buffer, kept from repair with the net that it drives.
proc kept_port_buffer {port_name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    $buffer swapMaster $master
  } else {
    set buffer [odb::dbInst_create $block $master ${port_name}_port_buffer]
    set inner [odb::dbNet_create $block ${port_name}_buffered]
    foreach iterm $loads {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $inner
      $load setDoNotTouch $kept
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set inner [[$buffer findITerm X] getNet]
  $buffer setDoNotTouch 1
  $inner setDoNotTouch 1
  puts "Port buffer: $port_name drives [expr {[llength [$inner getITerms]] - 1}] loads through a kept [$buffer getName] ($master_name)"
}

kept_port_buffer scan_mode sg13g2_buf_16
kept_port_buffer scan_en sg13g2_buf_16

# SCAN MODE TREE
# The scan_mode port buffer at the south edge drives eight loads at the four RAM corners, the west edge and the north
# edge in one net. After the loop unit's changes a layout read 1.51 ns of slew on it at the APB reset's bypass
# multiplexer against the 1.0 ns limit, from the wire alone. The loads get a kept tree by location, two to a buffer,
# so that each long wire has a buffer at its far end.
proc kept_location_tree {net prefix master_name limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  $net setDoNotTouch 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set level 0
  while {[llength $loads] > $limit} {
    set next_loads {}
    set index 0
    foreach group [split_by_location $loads $limit] {
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$index]
      set group_net [odb::dbNet_create $block ${prefix}_net_${level}_$index]
      foreach item $group {
        set iterm [lindex $item 2]
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $group_net
        $load setDoNotTouch $kept
      }
      [$buffer findITerm X] connect $group_net
      [$buffer findITerm A] connect $net
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      $group_net setDoNotTouch 1
      lappend next_loads [list $x $y [$buffer findITerm A]]
      incr index
    }
    set loads $next_loads
    incr level
  }
  $net setDoNotTouch 1
  puts "Kept tree $prefix: $level levels of $master_name below [$net getName]"
}

kept_location_tree [[[[ord::get_db_block] findInst scan_mode_port_buffer] findITerm X] getNet] scan_mode sg13g2_buf_8 2
global_connect
