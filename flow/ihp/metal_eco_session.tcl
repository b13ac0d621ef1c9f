# LIBRARIES BY CORNER
set corners [dict keys $::env(METAL_ECO_CAPACITANCE)]
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(METAL_ECO_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}

# DATABASE AND CONSTRAINTS
read_db $::env(METAL_ECO_BASE)
set ::clock_tree_built 1
source $::env(METAL_ECO_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Each corner reads the extraction with its capacitance scaled by sign-off's factor, as in the ECO stage
define_process_corner -ext_model_index 0 X
proc read_parasitics {out} {
  extract_parasitics -ext_model_file $::env(METAL_ECO_RULES)
  write_spef $out/nominal.spef
  dict for {corner scale} $::env(METAL_ECO_CAPACITANCE) {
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
