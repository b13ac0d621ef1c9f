# RAM CLOCKS AGAINST CAPTURE REGISTERS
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

# One entry for each RAM read port: its clock pin, the pin's arrival, and the earliest and latest capture register
proc ram_clock_arrivals {} {
  set arrivals {}
  foreach ram [[ord::get_db_block] getInsts] {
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
      lappend arrivals [list $clock_pin $ram_arrival [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
    }
  }
  return $arrivals
}
