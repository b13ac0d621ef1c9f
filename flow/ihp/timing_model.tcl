set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# LIBRARIES AND LAYOUT
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# PARASITICS
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
set nominal $out/incheon_qtr_$corner.nominal.spef
write_spef $nominal

# The kit has one set of extraction rules. The sign-off timing scales its capacitance by 1.12 at the slow corner and
# 0.88 at the fast one, so the same factor goes into the SPEF's unit line here.
set scale $::env(VIEWS_CAPACITANCE)
set spef $out/incheon_qtr_$corner.spef
set source [open $nominal]
set target [open $spef w]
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
file delete $nominal
read_spef $spef

# CONSTRAINTS
# The port delays count from the mean clock arrival at the registers, which the constraints find only behind a tree.
set ::clock_tree_built 1
# The input drivers are left out, because the model would count the driving cell into every arc and the chip adds
# its own drivers at the top.
set source [open $::env(VIEWS_SDC)]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
set without_drivers $out/incheon_qtr_$corner.without_drivers.sdc
set target [open $without_drivers w]
puts $target $constraints
close $target
read_sdc $without_drivers
file delete $without_drivers
set_propagated_clock [all_clocks]
write_sdc $out/incheon_qtr_$corner.sdc

# SLACK AT THIS CORNER
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name incheon_qtr_$corner -cell_name incheon_qtr $out/incheon_qtr_$corner.lib
