# SCAN CHAINS
# Chains 0 to 6 take the core_clk flops in seven strips from west to east, balanced by length. Chain 7 takes the
# apb_pclk flops. Each chain runs up the west half of its strip and down the east half, so both ends lie south.
set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 7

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

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {core_clk apb_pclk}} { error "[$inst getName] is clocked from '$source'" }
  dict lappend flops $source $inst
}

# FLOP RUNS
# A flop whose output feeds only the data input of one flop of its clock, such as a synchronizer's first stage, is
# followed by that flop in the chain. No chain then ends on a first stage, and the stage feeds nothing else.
set follower {}
set has_leader {}
foreach inst [concat {*}[dict values $flops]] {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[$load getMTerm] ne [[$next getMaster] findMTerm D] || ![string match sg13g2_sdf* [[$next getMaster] getName]]} continue
  if {[clock_source [[$inst findITerm CLK] getNet]] ne [clock_source [[$next findITerm CLK] getNet]]} continue
  dict set follower $inst $next
  dict set has_leader $next 1
}

proc flop_runs {insts follower has_leader} {
  set runs {}
  foreach inst $insts {
    if {[dict exists $has_leader $inst]} continue
    set run [list $inst]
    while {[dict exists $follower [lindex $run end]]} { lappend run [dict get $follower [lindex $run end]] }
    lappend runs [list {*}[location $inst] $run]
  }
  return $runs
}

proc order_strip {runs} {
  set by_x [lsort -integer -index 0 $runs]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  concat {*}[lmap run [concat $up $down] { lindex $run 2 }]
}

# CHAIN ORDER
set chains {}
set core_runs [lsort -integer -index 0 [flop_runs [dict get $flops core_clk] $follower $has_leader]]
set total [llength [dict get $flops core_clk]]
set taken 0
set strip {}
set chain 0
foreach run $core_runs {
  lappend strip $run
  incr taken [llength [lindex $run 2]]
  if {$taken >= ($chain + 1) * $total / double($core_chains) && $chain < $core_chains - 1} {
    dict set chains $chain [order_strip $strip]
    set strip {}
    incr chain
  }
}
dict set chains $chain [order_strip $strip]
dict set chains $core_chains [order_strip [flop_runs [dict get $flops apb_pclk] $follower $has_leader]]

proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return }
  }
  set inputs [lmap iterm [$inst getITerms] { if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue; $iterm getNet }]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach driver $drivers { remove_unloaded $driver }
  }
}

# STITCHING
set buffer_master [$db findMaster sg13g2_buf_2]
dict for {chain members} $chains {
  # Each scan input gets a buffer at its pin, since sign-off wants a buffer between every port and its logic
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set previous [odb::dbNet_create $block scan_in_net_$chain]
  [$input_buffer findITerm A] connect [$input_port getNet]
  [$input_buffer findITerm X] connect $previous
  set pin_box [$input_port getBBox]
  $input_buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $input_buffer setPlacementStatus PLACED

  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The scan output was tied low; a buffer from the chain's last flop now drives it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    remove_unloaded $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  set pin_box [$port getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $members] flops"
}

# SCAN ENABLE TREE
source [file dirname [info script]]/buffer_tree.tcl
build_buffer_tree [[$block findBTerm scan_en] getNet] scan_enable

# New buffers join the supplies
global_connect
