set hooks [file dirname [info script]]
source $hooks/capture.tcl
source $hooks/clock_gates.tcl
source $hooks/scan_stitch.tcl

# CORE RESET TREE
# The core reset is the net with the most reset pins. Its tree starts at the synchronizer's bypass multiplexer.
set block [ord::get_db_block]
set reset_net ""
set most 0
foreach net [$block getNets] {
  set pins [llength [lsearch -all [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] RESET_B]]
  if {$pins > $most} { set most $pins; set reset_net $net }
}
build_buffer_tree $reset_net core_reset
global_connect

source $hooks/spares.tcl

# LANE REGIONS RELEASED
# The regions have set each lane in its quadrant and are dropped now. The placer keeps every cell outside a group out
# of a region, so the repair buffers on lane nets and the clock tree's buffers would otherwise be pushed into the
# central cross, which made the reset net a chain of 60 buffers and sent the clock trunks along the cross.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# CORE RESET ROOT
reset_root_chain u_core_reset.u_bypass_reset $::env(QTR_RESET_REPEATER_PITCH) $::env(QTR_RESET_REPEATER)
global_connect
