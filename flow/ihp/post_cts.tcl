# PORT BUDGETS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(QTR_SDC_FILE)

# The scan enable is left free during repair, so the shift paths between scan flops get hold repair too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint
detailed_placement
check_placement -verbose
