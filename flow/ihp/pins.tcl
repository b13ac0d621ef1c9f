# PIN BANDS
# The west and east bands are the middle 400 um of the core height, between the code RAMs. The north and south bands
# span the gap between the history RAM corners, less the keep-out, whether or not every corner holds a lane.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set keep_out $::env(MACRO_KEEP_OUT)
set band 400.0

set history_width 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} { set history_width [[$inst getMaster] getWidth] }
}
if {!$history_width} { error "no history RAM found" }
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set gap_low [expr {([$core xMin] + $history_width) / double($dbu) + $keep_out}]
set gap_high [expr {([$core xMax] - $history_width) / double($dbu) - $keep_out}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}

proc spread_pins {names layer edge low high die_right die_top} {
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_right $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# WEST: CLOCK, RESET AND SAMPLES
set west_pins [port_names {smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5] smp_data[6] smp_data[7]
  smp_data[8] smp_data[9] smp_data[10] smp_data[11] smp_data[12] smp_data[13] smp_data[14] smp_data[15]
  smp_data[16] smp_data[17] smp_data[18] smp_data[19] smp_data[20] smp_data[21] smp_data[22] smp_data[23]
  smp_valid core_clk core_rst_n
  smp_data[24] smp_data[25] smp_data[26] smp_data[27] smp_data[28] smp_data[29] smp_data[30] smp_data[31]
  smp_data[32] smp_data[33] smp_data[34] smp_data[35] smp_data[36] smp_data[37] smp_data[38] smp_data[39]
  smp_data[40] smp_data[41] smp_data[42] smp_data[43] smp_data[44] smp_data[45] smp_data[46] smp_data[47]}]
spread_pins $west_pins Metal3 west [expr {$middle_y - $band / 2}] [expr {$middle_y + $band / 2}] $die_right $die_top

# EAST: ANGLE OUTPUT
set east_pins {}
for {set bit 0} {$bit < 32} {incr bit} { lappend east_pins "ang_data\[$bit\]" }
lappend east_pins ang_valid ang_ready
for {set bit 32} {$bit < 64} {incr bit} { lappend east_pins "ang_data\[$bit\]" }
spread_pins [port_names $east_pins] Metal3 east [expr {$middle_y - $band / 2}] [expr {$middle_y + $band / 2}] $die_right $die_top

# NORTH: APB
set north_pins [port_names {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pclk apb_presetn apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}]
spread_pins $north_pins Metal2 north $gap_low $gap_high $die_right $die_top

# SOUTH: SCAN
set south_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == 3} { lappend south_pins scan_en scan_mode }
}
spread_pins [port_names $south_pins] Metal2 south $gap_low $gap_high $die_right $die_top

set unplaced [lmap bterm [$block getBTerms] { if {[llength [$bterm getBPins]]} continue; $bterm getName }]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }
