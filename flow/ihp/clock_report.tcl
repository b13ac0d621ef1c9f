# CLOCK TREE REPORT
# Insertion and skew count every register clock pin and the nine RAM clock pins, at each corner. Each RAM clock
# is then held against the clock of its own capture registers, since the two-port read leaves under 1 ns.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/clock_tree.rpt w]

source [file dirname [info script]]/ram_clocks.tcl

proc tree_shape {net depth} {
  set loads 0
  set fanout 0
  set deepest $depth
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
    if {[$output getNet] eq "NULL"} continue
    lassign [tree_shape [$output getNet] [expr {$depth + 1}]] below_fanout below_depth below_buffers
    set fanout [expr {max($fanout, $below_fanout)}]
    set deepest [expr {max($deepest, $below_depth)}]
    incr buffers [expr {$below_buffers + 1}]
  }
  list [expr {max($fanout, $loads)}] $deepest $buffers
}

# INSERTION AND SKEW
foreach corner {slow fast} {
  with_output_to_variable latency { report_clock_latency -clock core_clk -corner $corner -digits 3 }
  puts $report "core_clk at the $corner corner"
  puts $report $latency
}

# RAM CLOCKS AGAINST CAPTURE REGISTERS
set late_rams 0
foreach entry [ram_clock_arrivals] {
  lassign $entry clock_pin ram_arrival earliest latest
  set ram [$clock_pin getInst]
  puts $report [format "%-44s %s %.3f ns, capture registers %.3f to %.3f ns" [$ram getName] [[$clock_pin getMTerm] getName] \
    $ram_arrival $earliest $latest]
  if {$ram_arrival > $earliest} { incr late_rams }
}
puts $report "RAM clocks later than a capture register: $late_rams"

# RESET AND SCAN ENABLE TREES
foreach {name net} [list core_reset [[$block findInst u_core_reset.u_bypass_reset] findITerm X] scan_en [$block findBTerm scan_en]] {
  lassign [tree_shape [$net getNet] 0] fanout depth buffers
  puts $report [format "%-10s tree: %d buffers, %d levels, largest fanout %d" $name $buffers $depth $fanout]
}
close $report
