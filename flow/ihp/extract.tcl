read_db $::env(VIEWS_DB)

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
set nominal $::env(VIEWS_OUT)/incheon_qtr_nominal.spef
write_spef $nominal

# CORNERS
# The kit has one set of extraction rules. The sign-off timing scales its capacitance by 1.12 at the slow corner and
# 0.88 at the fast one, so each corner's file gets the same factor in its unit line and is otherwise the nominal one.
foreach {corner scale} $::env(VIEWS_CAPACITANCE) {
  set source [open $nominal]
  set target [open $::env(VIEWS_OUT)/incheon_qtr_$corner.spef w]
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
}
file delete $nominal
