set name incheon_qtr_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# LIBRARIES AND LAYOUT
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $out/incheon_qtr_$::env(VIEWS_CORNER).spef

# CONSTRAINTS
# The port delays count from the mean clock arrival at the registers, which the constraints find only behind a tree.
set ::clock_tree_built 1
# The input drivers are left out, because the model would count the driving cell into every arc and the chip adds
# its own drivers at the top.
set source [open $::env(VIEWS_SDC)]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
set without_drivers $out/$name.without_drivers.sdc
set target [open $without_drivers w]
puts $target $constraints
close $target
read_sdc $without_drivers
file delete $without_drivers
set_propagated_clock [all_clocks]

# SLACK IN THIS SESSION
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name $name -cell_name incheon_qtr $out/$name.lib
