set block [ord::get_db_block]
set out $::env(QTR_ECO_DIR)
file mkdir $out
set summary [open $out/summary.txt w]

proc note {summary text} {
  puts "ECO: $text"
  puts $summary $text
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $::env(QTR_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules. Sign-off scales their capacitance by 1.12 at the slow corner and 0.88 at
# the fast one and derates every delay by 5 %, so each corner reads a copy of the SPEF with its unit scaled by the same
# factor, and the same derates are set here.
proc read_parasitics {out} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/nominal.spef
  foreach {corner scale} $::env(QTR_ECO_CAPACITANCE) {
    set source [open $out/nominal.spef]
    set target [open $out/$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [expr {$value * $scale}] $unit"
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    read_spef -corner $corner $out/$corner.spef
  }
  file delete $out/nominal.spef
}

# The cut layers take sign-off's resistance, where the technology LEF holds about a tenth of it
foreach {layer ohms} $::env(QTR_ECO_CUT_RESISTANCE) { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
read_parasitics $out
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc timing_figures {} {
  list [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
set before [timing_figures]

# CELLS BEFORE REPAIR
set fill_cells $::env(QTR_ECO_FILL_CELLS)
set masters {}
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# REPAIR
# Fill cells leave no room for a new buffer, so they come out first. Unchanged cells are locked while the new ones
# are legalized, and only nets on added, resized or moved cells are routed again.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(QTR_ECO_SLEW_MARGIN) -cap_margin $::env(QTR_ECO_CAP_MARGIN)

# Hold repair also pads endpoints that meet the margin, a buffer or two in every round, so each repair runs only
# while its worst slack is under the margin. A clean database then passes unchanged.
if {[worst_slack -max] < $::env(QTR_ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(QTR_ECO_SETUP_MARGIN) -repair_tns 100
}
if {[worst_slack -min] < $::env(QTR_ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(QTR_ECO_HOLD_MARGIN)
}

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed [expr {[dict size $masters] - [llength [$block getInsts]] + [llength $added]}]
note $summary "figures before: setup [lindex $before 0] ns, hold [lindex $before 1] ns, slew violations [lindex $before 2], capacitance violations [lindex $before 3]"
note $summary "cells inserted [llength $added], resized [llength $resized], removed $removed"
set changes [open $out/changes.txt w]
foreach inst $added { puts $changes "inserted [$inst getName] [[$inst getMaster] getName]" }
foreach inst $resized { puts $changes "resized [$inst getName] [dict get $masters [$inst getName]] to [[$inst getMaster] getName]" }
close $changes

if {![llength $added] && ![llength $resized] && !$removed} {
  # The routed database stands as it is, and the fill step's copy of it goes to the finish stage
  global_route -end_incremental
  note $summary "nothing to repair: placement and routing unchanged, rerouting skipped"
  close $summary
  return
}

# PLACEMENT OF THE CHANGES
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added || $inst in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation] && $inst ni $resized} { lappend moved $inst }
}

# REROUTING
set touched {}
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
note $summary "cells moved [llength $moved], nets rerouted [dict size $touched]"

detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
set report [open $out/route_drc.rpt]
set text [read $report]
close $report
set violations [llength [regexp -all -line -inline {^violation type} $text]]
if {!$violations && [string trim $text] ne ""} { error "ECO: unread router report $out/route_drc.rpt" }
note $summary "router violations $violations, antenna violations [check_antennas]"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FIGURES AFTER
read_parasitics $out
set after [timing_figures]
note $summary "figures after: setup [lindex $after 0] ns, hold [lindex $after 1] ns, slew violations [lindex $after 2], capacitance violations [lindex $after 3]"
close $summary

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
