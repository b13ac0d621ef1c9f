foreach lef $::env(UTILIZATION_LEFS) { read_lef $lef }
read_def $::env(UTILIZATION_DEF)

set target 52.0
if {[info exists ::env(UTILIZATION_TARGET)]} { set target $::env(UTILIZATION_TARGET) }
set tolerance 2.0
if {[info exists ::env(UTILIZATION_TOLERANCE)]} { set tolerance $::env(UTILIZATION_TOLERANCE) }

# AREAS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {_(fill|decap)_} [$master getName]]} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0 || $cells == 0} {
  puts "utilization: FAIL, the layout has no core or no cells"
  exit 1
}

# JUDGEMENT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %d (%.0f um2), macros %d (%.0f um2), fill, decap and tap left out %d, core %.0f um2" \
  $cells $cell_area $macros $macro_area $left_out $core_area]
puts [format "utilization %.2f%%, target %.1f%% within %.1f points" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: passed"
