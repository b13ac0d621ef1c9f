# RAM CAPTURE REGISTERS
# Global placement pulls the read-data registers towards the lane logic, hundreds of um from their RAM. The history
# read leaves under 1 ns of slack, so each register is moved to its own DOUT pin, just past the keep-out in the
# channel, in two staggered rows because the pins are closer together than a scan flop is wide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {round($::env(MACRO_KEEP_OUT) * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc data_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
        lappend loads $inst
      }
    }
  }
  return $loads
}

set moved 0
foreach ram [$block getInsts] {
  if {[[$ram getMaster] getType] ne "BLOCK"} continue
  set box [$ram getBBox]
  set index 0
  foreach iterm [$ram getITerms] {
    if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set below [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]
    foreach flop [data_loads [$iterm getNet]] {
      set width [[$flop getMaster] getWidth]
      set depth [expr {$keep_out + $row_height * (1 + $index % 2)}]
      set y [expr {$below ? [$box yMin] - $depth - [[$flop getMaster] getHeight] : [$box yMax] + $depth}]
      $flop setLocation [expr {$pin_x - $width / 2}] $y
      $flop setPlacementStatus PLACED
      incr index
      incr moved
    }
  }
}
puts "Capture registers moved: $moved"
