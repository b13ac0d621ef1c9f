# PORT BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(QTR_SDC_FILE)

# The scan enable is left free during repair, so the shift paths between scan flops get hold repair too
unset_case_analysis [get_ports scan_en]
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
