set hooks [file dirname [info script]]
source $hooks/capture.tcl
source $hooks/clock_gates.tcl
source $hooks/scan_stitch.tcl
