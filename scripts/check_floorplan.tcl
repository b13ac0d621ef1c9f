foreach lef $::env(PLACED_LEFS) { read_lef $lef }
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
set keep_out 20.0
set channel 100.0
set band 400.0
set capture_reach 100.0

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc fault {text} { upvar #0 faults faults; lappend faults $text; puts "FAIL $text" }
proc note {text} { puts "     $text" }

# FLOW SETTINGS
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
if {![dict exists $settings MAX_ROUTING_LAYER] || [dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
  fault "top routing layer is not Metal5"
}
if {![dict exists $settings MACRO_KEEP_OUT] || [dict get $settings MACRO_KEEP_OUT] < $keep_out} {
  fault "macro keep-out setting is under $keep_out um"
}

# OUTLINE AND UTILIZATION
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.5) > 0.015} { fault "die is not 3:2 ([format %.3f $ratio])" }
foreach {side inset} [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
                           east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
  if {[um $inset] < 15.0 - 0.01 || [um $inset] > 15.0 + 3.78} { fault "core inset on the $side is [um $inset] um" }
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
set utilization_limit [expr {$::env(UTILIZATION_TARGET) + $::env(UTILIZATION_TOLERANCE)}]
if {$utilization > $utilization_limit} { fault [format "utilization %.1f%% is over %.0f%%" $utilization $utilization_limit] }

# RAM PLACEMENT
set rams {}
foreach inst $macros {
  if {![regexp {^(?:u_lane|g_lane\\?\[)([0-9]+)} [$inst getName] -> lane]} { fault "[$inst getName] belongs to no lane"; continue }
  set kind [expr {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] ? "history" : "code"}]
  dict set rams $kind$lane $inst
}
set lanes [llength [lsearch -all -glob [dict keys $rams] history*]]
if {[dict size $rams] != 2 * $lanes || $lanes < 3} { fault "found [dict size $rams] RAMs for $lanes lanes" }
foreach lane {0 1 2 3} {
  if {![dict exists $rams history$lane] || ![dict exists $rams code$lane]} continue
  set history [dict get $rams history$lane]
  set code [dict get $rams code$lane]
  set north [expr {$lane < 2}]
  set west [expr {$lane % 2 == 0}]
  set history_box [$history getBBox]
  set code_box [$code getBBox]
  set want_history [expr {$north ? "R0" : "MX"}]
  set want_code [expr {$north ? "MX" : "R0"}]
  if {[$history getOrient] ne $want_history} { fault "lane $lane history RAM is [$history getOrient], not $want_history" }
  if {[$code getOrient] ne $want_code} { fault "lane $lane code RAM is [$code getOrient], not $want_code" }
  if {$north ? [$history_box yMax] != [$core yMax] : [$history_box yMin] != [$core yMin]} { fault "lane $lane history RAM is off its core edge" }
  if {$west ? [$history_box xMin] != [$core xMin] : [$history_box xMax] != [$core xMax]} { fault "lane $lane history RAM is off its corner" }
  if {$west ? [$code_box xMin] != [$core xMin] : [$code_box xMax] != [$core xMax]} { fault "lane $lane code RAM is not flush with the core edge" }
  set gap [um [expr {$north ? [$history_box yMin] - [$code_box yMax] : [$code_box yMin] - [$history_box yMax]}]]
  if {abs($gap - $channel) > 0.5} { fault "lane $lane RAM channel is $gap um" }

  # No blockage in the channel
  set channel_low [expr {$north ? [$code_box yMax] : [$history_box yMax]}]
  set channel_high [expr {$north ? [$history_box yMin] : [$code_box yMin]}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] < $channel_high && [$box yMax] > $channel_low && [$box xMin] < [$code_box xMax] && [$box xMax] > [$code_box xMin]} {
      fault "a placement blockage lies in the lane $lane RAM channel"
    }
  }
}

# KEEP-OUTS
set closest 1e9
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set ram [$macro getBBox]
    set dx [expr {max(0, max([$ram xMin] - [$box xMax], [$box xMin] - [$ram xMax]))}]
    set dy [expr {max(0, max([$ram yMin] - [$box yMax], [$box yMin] - [$ram yMax]))}]
    set distance [um [expr {max($dx, $dy)}]]
    if {$distance < $closest} { set closest $distance }
    if {$distance < $keep_out - 0.01} { fault "[$inst getName] is [format %.2f $distance] um from [$macro getName]" }
  }
}
note [format "closest cell to a RAM: %.2f um" $closest]

# PIN SIDES AND BANDS
set history_width [[[dict get $rams history0] getMaster] getWidth]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set gap [list [expr {[$core xMin] + $history_width + $keep_out * $dbu}] [expr {[$core xMax] - $history_width - $keep_out * $dbu}]]
set half_band [expr {$band / 2 * $dbu}]
set sides {
  west {core_clk core_rst_n smp_*}
  east {ang_*}
  north {apb_*}
  south {scan_*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
  }
  if {$side eq ""} { fault "port $name has no planned side"; continue }
  set pins [$bterm getBPins]
  if {![llength $pins]} { fault "port $name has no pin"; continue }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch $side {
    west  { set ok [expr {[$box xMin] == [$die xMin] && abs($y - $middle_y) <= $half_band}] }
    east  { set ok [expr {[$box xMax] == [$die xMax] && abs($y - $middle_y) <= $half_band}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && $x >= [lindex $gap 0] && $x <= [lindex $gap 1]}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && $x >= [lindex $gap 0] && $x <= [lindex $gap 1]}] }
  }
  if {!$ok} { fault "port $name at ([um $x], [um $y]) is outside its $side band" }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} { fault "port $name has a pin on [[$shape getTechLayer] getName]" }
    }
  }
}

# CLOCK GATES
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gates 0
foreach inst $cells {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  incr gates
  set box [$inst getBBox]
  set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]]
  if {$distance > 100.0} { fault [format "clock gate %s is %.0f um from the core centre" [$inst getName] $distance] }
}
# One gate per lane, one for the front end, loop unit and normalizer, and one for the output queue
if {$gates != $lanes + 2} { fault "found $gates clock gates for $lanes lanes" }

# SUPPLY LAYERS
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} { fault "net [$net getName] has a TopMetal2 shape"; break }
    }
  }
}

# SCAN CHAINS
# Loads of a net as {port NAME} or {pin ITERM}, looking through the buffers, delay cells and inverter pairs of repair
proc net_loads {net} {
  set loads {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending current inverted]
    foreach bterm [$current getBTerms] { if {!$inverted} { lappend loads [list port [$bterm getName]] } }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_inv_* $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        set flip [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] $flip }
      } elseif {!$inverted} {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

proc clock_source {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_source [$input getNet]] }
    }
  }
  return ""
}

# A spare flop is no register of the design until a metal fix takes it, so it stays off the chains while its data
# input is held by a tie cell
proc tied_off {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; [$iterm getInst] getMaster }]
  expr {[llength $drivers] == 1 && [string match sg13g2_tie* [[lindex $drivers 0] getName]]}
}

set scan_flops 0
set spare_flops 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} { incr scan_flops }
  if {![string match sg13g2_df* $name]} continue
  if {[string match spare_* [$inst getName]] && [tied_off [[$inst findITerm D] getNet]]} {
    incr spare_flops
  } else {
    fault "[$inst getName] is not a scan flop"
  }
}
note "spare flops with a tied data input: $spare_flops"

proc only_feeds_data {driver flop} {
  set data_loads {}
  foreach load [net_loads [[$driver findITerm Q] getNet]] {
    lassign $load kind object
    if {$kind eq "port"} { return 0 }
    switch [[$object getMTerm] getName] {
      D { lappend data_loads $object }
      SCD {}
      default { return 0 }
    }
  }
  expr {[llength $data_loads] == 1 && [[lindex $data_loads 0] getInst] eq $flop}
}

set lengths {}
set longest_run 1
for {set chain 0} {$chain < 8} {incr chain} {
  set run 0
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { fault "scan_in\[$chain\] drives nothing"; continue }
  set net [$port getNet]
  set want [expr {$chain < 7 ? "core_clk" : "apb_pclk"}]
  set length 0
  set last ""
  set ended 0
  while {$length <= $scan_flops} {
    set next {}
    foreach load [net_loads $net] {
      lassign $load kind object
      if {$kind eq "port"} {
        if {$object eq "scan_out\[$chain\]"} { set ended 1 }
      } elseif {[[$object getMTerm] getName] eq "SCD"} {
        lappend next [$object getInst]
      }
    }
    if {$ended} break
    if {[llength $next] != 1} { fault "chain $chain breaks after $length flops at net [$net getName] ([llength $next] scan loads)"; break }
    set flop [lindex $next 0]
    set source [clock_source [[$flop findITerm CLK] getNet]]
    if {$source ne $want} { fault "chain $chain holds [$flop getName] on '$source'" }
    incr length
    # A flop that feeds only the next one's data input stays in the same chain as it
    if {$last ne "" && [only_feeds_data $last $flop]} { incr run } else { set run 1 }
    if {$run > $longest_run} { set longest_run $run }
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {!$ended} continue
  dict set lengths $chain $length

  # The last flop must not be a synchronizer's first stage, whose output feeds one data pin of its own clock
  set data_loads {}
  set others {}
  foreach load [net_loads [[$last findITerm Q] getNet]] {
    lassign $load kind object
    if {$kind eq "port"} continue
    switch [[$object getMTerm] getName] {
      D { lappend data_loads $object }
      SCD {}
      default { lappend others $object }
    }
  }
  if {[llength $data_loads] == 1 && ![llength $others]} {
    fault "chain $chain ends on [$last getName], which only feeds [[[lindex $data_loads 0] getInst] getName]"
  }
}
if {[dict size $lengths] == 8} {
  set core_lengths [lmap chain {0 1 2 3 4 5 6} { dict get $lengths $chain }]
  note "scan chains: [dict values $lengths] ($scan_flops scan flops)"
  # A strip ends after the run that reaches its share, so each end can overshoot by the longest run less one flop,
  # and two chains can differ by twice that and the one flop of rounding
  set spread_limit [expr {2 * $longest_run - 1}]
  note "longest run kept in one chain: $longest_run flops, so the core chains may differ by $spread_limit"
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > $spread_limit} { fault "core chains are unbalanced: $core_lengths" }
  if {[tcl::mathop::+ {*}[dict values $lengths]] != $scan_flops} { fault "the chains hold [tcl::mathop::+ {*}[dict values $lengths]] of $scan_flops scan flops" }
}

# RAM CAPTURE REGISTERS
set worst 0.0
dict for {key ram} $rams {
  foreach iterm [$ram getITerms] {
    if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest 1e9
    foreach load [net_loads [$iterm getNet]] {
      lassign $load kind object
      if {$kind eq "port"} continue
      set inst [$object getInst]
      if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$object getMTerm] getName] ne "D"} continue
      set box [$inst getBBox]
      set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest == 1e9} {
      if {[llength [net_loads [$iterm getNet]]]} { fault "[$ram getName]/[[$iterm getMTerm] getName] has no capture register" }
      continue
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $capture_reach} { fault [format "%s/%s capture register is %.0f um away" [$ram getName] [[$iterm getMTerm] getName] $nearest] }
  }
}
note [format "farthest capture register: %.0f um from its RAM pin" $worst]

if {[llength $faults]} {
  puts "check-floorplan: [llength $faults] faults"
  exit 1
}
puts "check-floorplan: passed"
