# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 carries the block's supply pins, where the chip's TopMetal2 straps will cross it. TopMetal2 stays empty.
# Metal5 runs parallel to the rails, so core straps on it could reach the rails only through via rows along their
# whole length, which would wall off Metal2 to Metal4. The rails therefore join TopMetal1 directly, and Metal5 carries
# only the RAM grids.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# RAM GRIDS
# The RAMs' supply pins run upright on Metal4, so Metal5 straps cross them and meet the TopMetal1 straps above.
set ram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend ram_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name rams -macro -cells [lsort -unique $ram_masters] -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid rams -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}
