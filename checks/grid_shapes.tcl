foreach lef $::env(GRID_LEFS) { read_lef $lef }
read_def $::env(GRID_DEF)

set block [ord::get_db_block]
set out [open $::env(GRID_OUT) w]
puts $out "units\t[$block getDbUnitsPerMicron]"

# GRID WIRES AND VIAS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]

  # The sign-off run turns the block's supply pins into wires of the grid
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [join [list wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}$corners] \t]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      # The via's metal shapes are wires too, since the solver puts nodes on each layer of a stack.
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          set shifted [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          puts $out [join [list wire $name [$layer getName] {*}$shifted] \t]
        }
      }
      puts $out [join [list via $name $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts {*}$corners] \t]
    }
  }
}

# SUPPLY PINS
# The solver also runs current through the supply pins of the cells and macros. A macro's pins carry the grid over it.
foreach inst [$block getInsts] {
  set kind [expr {[[$inst getMaster] isBlock] ? "wire" : "pin"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set corners [lmap side {xMin yMin xMax yMax} { odb::Rect_$side $rect }]
      puts $out [join [list $kind $name [$layer getName] {*}$corners] \t]
    }
  }
}
puts $out done
close $out
