# PORT BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(QTR_SDC_FILE)

# SPARE FLOPS
# The spare flops are sinks of the tree now and are kept from repair from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

# The scan enable is left free during repair, so the shift paths between scan flops get hold repair too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# RAM CLOCKS
# A RAM clock pin that the tree leaves later than its capture registers moves up to its leaf buffer's input net,
# since the two-port read has under 1 ns of slack. Its address has several ns to spare.
source [file dirname [info script]]/ram_clocks.tcl
foreach entry [ram_clock_arrivals] {
  lassign $entry clock_pin ram_arrival earliest
  if {$ram_arrival <= $earliest} continue
  set leaf_buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set parent_loads [llength [lmap iterm [$parent getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
  if {$parent_loads >= 8} continue
  puts "RAM clock [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName] moves from [[$clock_pin getNet] getName] to [$parent getName]"
  $clock_pin disconnect
  $clock_pin connect $parent
}
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/cts_wns.rpt
report_tns -digits 3 > $reports/cts_tns.rpt
report_worst_slack -min -digits 3 > $reports/cts_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/cts_hold_paths.rpt
source [file dirname [info script]]/clock_report.tcl
