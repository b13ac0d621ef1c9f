# CLOCK TREE REPORT
# Insertion and skew count every register clock pin and the nine RAM clock pins, at each corner. Each RAM clock
# is then held against the clock of its own capture registers, since the two-port read leaves under 1 ns.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/clock_tree.rpt w]

proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set output [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
      if {[$output getNet] ne "NULL"} { lappend loads {*}[driven_loads [$output getNet]] }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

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
foreach ram [$block getInsts] {
  if {[[$ram getMaster] getType] ne "BLOCK"} continue
  foreach port {A B} {
    set clock_pin [$ram findITerm ${port}_CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set captures {}
    foreach iterm [$ram getITerms] {
      if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [driven_loads [$iterm getNet]] {
        if {[[$load getMTerm] getName] ne "D"} continue
        lappend captures [get_property [sta::find_pin "[[$load getInst] getName]/CLK"] arrival_max_rise]
      }
    }
    if {![llength $captures]} continue
    set ram_arrival [get_property [sta::find_pin "[$ram getName]/${port}_CLK"] arrival_max_rise]
    set earliest [tcl::mathfunc::min {*}$captures]
    puts $report [format "%-44s %s_CLK %.3f ns, capture registers %.3f to %.3f ns" [$ram getName] $port $ram_arrival \
      $earliest [tcl::mathfunc::max {*}$captures]]
    if {$ram_arrival > $earliest} { incr late_rams }
  }
}
puts $report "RAM clocks later than a capture register: $late_rams"

# RESET AND SCAN ENABLE TREES
foreach {name net} [list core_reset [[$block findInst u_core_reset.u_bypass_reset] findITerm X] scan_en [$block findBTerm scan_en]] {
  lassign [tree_shape [$net getNet] 0] fanout depth buffers
  puts $report [format "%-10s tree: %d buffers, %d levels, largest fanout %d" $name $buffers $depth $fanout]
}
close $report
