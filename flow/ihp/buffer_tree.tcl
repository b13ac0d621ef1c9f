# BUFFER TREES
# The core reset and the scan enable each reach over 8,000 pins across the die. Each gets a tree built by location,
# eight loads to a buffer, with stronger buffers on the upper levels where the wires are long. Left to repair, the
# reset net became a chain of up to 60 buffers.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_location [lrange $sorted $half end] $limit]
}

proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set below [[$inst findITerm X] getNet]
      $iterm disconnect
      if {$below ne "NULL"} {
        lappend loads {*}[tree_loads $below]
        odb::dbNet_destroy $below
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc build_buffer_tree {net prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters [lmap name {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} { $db findMaster $name }]
  set loads {}
  foreach iterm [tree_loads $net] {
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set level 0
  while {[llength $loads] > 8} {
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set next_loads {}
    set index 0
    foreach group [split_by_location $loads 8] {
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_${level}_$index]
      set group_net [odb::dbNet_create $block ${prefix}_net_${level}_$index]
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm X] connect $group_net
      [$buffer findITerm A] connect $net
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next_loads [list $x $y [$buffer findITerm A]]
      incr index
    }
    set loads $next_loads
    incr level
  }
  keep_buffer_tree $net
  puts "Buffer tree $prefix: $level levels"
}

# Placement repair rebuilt the reset tree into 24 levels, so every buffer and net below the root is kept as built.
# The root net, from the source to the top buffers, is left to repair.
proc keep_buffer_tree {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set below [[$inst findITerm X] getNet]
    $inst setDoNotTouch 1
    $below setDoNotTouch 1
    keep_buffer_tree $below
  }
}

# The root net, from the synchronizer's bypass multiplexer at the west edge to the tree's top buffers, is left to
# repair above, which made it a chain of 10 to 15 slew buffers (2.1 to 2.6 ns) and left the shift-mode reset paths
# with little slack against their bound. It becomes a planned chain of strong repeaters along the route from the
# multiplexer to the top buffers' centre, one for every pitch or part of it, the last at that centre, and the chain
# is kept from repair like the tree below it.
proc reset_root_chain {mux_name pitch_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} { error "reset root: no instance $mux_name" }
  set root [[$mux findITerm X] getNet]
  set loads [lmap iterm [$root getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {![llength $loads]} { error "reset root: [$root getName] has no loads" }
  foreach iterm $loads {
    if {![[$iterm getInst] isDoNotTouch]} { error "reset root: load [[$iterm getInst] getName] is not a kept tree buffer" }
  }
  set box [$mux getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set xs [lmap iterm $loads { set b [[$iterm getInst] getBBox]; expr {([$b xMin] + [$b xMax]) / 2} }]
  set ys [lmap iterm $loads { set b [[$iterm getInst] getBBox]; expr {([$b yMin] + [$b yMax]) / 2} }]
  set x1 [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y1 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / double($pitch_um * $dbu))))}]
  # The repeaters follow the route that the wire takes, along x first and then along y
  set net $root
  set kept {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {round($x0 + ($x1 >= $x0 ? 1 : -1) * $along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {round($y0 + ($y1 >= $y0 ? 1 : -1) * ($along - abs($x1 - $x0)))}]
    }
    set repeater [odb::dbInst_create $block $master core_reset_root_$index]
    set next [odb::dbNet_create $block core_reset_root_net_$index]
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $next
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend kept $repeater $net
    set net $next
  }
  # A kept buffer refuses a new connection, so each top buffer is released for the move and kept again
  foreach iterm $loads {
    set top [$iterm getInst]
    $top setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $top setDoNotTouch 1
  }
  foreach object [concat $kept $net] { $object setDoNotTouch 1 }
  puts [format "Reset root: %d x %s over %.0f um from %s to the centre of %d top buffers" $count $master_name \
    [expr {$length / double($dbu)}] $mux_name [llength $loads]]
}
