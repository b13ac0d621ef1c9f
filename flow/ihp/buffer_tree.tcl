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
