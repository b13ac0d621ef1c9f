set name $::env(VIEWS_NAME)
set out $::env(VIEWS_OUT)

# LIBRARIES AND DESIGN
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
# A layout with its parasitics, or a synthesized netlist, which has no clock tree
set layout [info exists ::env(VIEWS_DB)]
if {$layout} {
  read_db $::env(VIEWS_DB)
  read_spef $out/incheon_qtr_$::env(VIEWS_CORNER).spef
} else {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_TOP)
}

# CONSTRAINTS AS SIGN-OFF READS THEM
set ::clock_tree_built $layout
read_sdc $::env(VIEWS_SDC)
if {$layout} {
  set_propagated_clock [all_clocks]
}

# RESOLVED CONSTRAINTS
# write_sdc keeps the reference pins but not the mean arrival behind them, which a reader of the timing model needs.
write_sdc -digits 4 $out/$name.written.sdc
set target [open $out/$name.arrivals w]
if {$layout} {
  foreach clock [all_clocks] {
    puts $target "[get_name $clock] [format %.4f [mean_clock_arrival [get_name $clock]]]"
  }
}
close $target

# REFERENCE PINS
# The budgets hold from each reference pin's own arrival, early for one side of a check and late for the other, so
# both are written for a reader that times the model without the pin.
set written [open $out/$name.written.sdc]
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $written]]]
close $written
set target [open $out/$name.references w]
foreach pin [lsort -unique [regsub -all {\-reference_pin \[get_pins \{([^\}]+)\}\]} $pins {\1}]] {
  with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
  puts $target "$pin [string map {\n " | "} $text]"
}
close $target
