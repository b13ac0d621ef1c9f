# PORT NETS
# Repair may join a load straight to a port to save a buffer's delay, and sign-off wants a buffer at every port, so
# the ports' signal nets are kept from here on. The clock ports are left to the tree builder, and the supply nets to
# global_connect, which leaves a kept net alone.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {core_clk apb_pclk} || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  $net setDoNotTouch 1
}

# SETUP REPAIR
# Hold waits for the clock tree, since ideal clocks give no real arrivals yet.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement

# TIMING REPORTS
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_tns -digits 3 > $reports/place_tns.rpt
report_worst_slack -min -digits 3 > $reports/place_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/place_setup_paths.rpt

# RAM READ PATHS
set read_report [open $reports/place_ram_reads.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set read_ports 0
  foreach port {A B} {
    set outputs [get_pins -quiet $name/${port}_DOUT*]
    if {![llength $outputs]} continue
    set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
    if {![llength $paths]} continue
    puts $read_report [format "%-36s %s %8.3f" $name $port [get_property [lindex $paths 0] slack]]
    incr read_ports
  }
  if {!$read_ports} { error "$name has no timed read path" }
}
close $read_report

# PLACED VIEWS
write_def $::env(QTR_PLACE_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(QTR_PLACE_DIR)/$::env(DESIGN_NAME).v

# FLOW CHECKS
# The flow stops here on an unconstrained endpoint, an unmatched constraint, an illegal macro or an open supply.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set faults {}

# CONSTRAINTS
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} { lappend faults "unconstrained endpoints:\n$unconstrained" }
with_output_to_variable unmatched { source $::env(QTR_SDC_FILE) }
foreach line [split $unmatched "\n"] {
  if {[regexp -nocase {not found|matches nothing|no match} $line]} { lappend faults "constraint: $line" }
}

# MACROS
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] getType] ne "BLOCK"} continue; set inst }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
if {[catch { check_placement -verbose } message]} { lappend faults "placement: $message" }

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
  }
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} { lappend faults "grid $net: $message" }
}

if {[llength $faults]} {
  foreach fault $faults { puts "FLOW CHECK: $fault" }
  error "[llength $faults] flow check faults"
}
puts "Flow checks passed"
