# SCAN FLOP SWAP
# Every flop becomes its scan twin with the test enable on scan_en. The chain inputs stay open until the chains are
# stitched by location after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    # The twin has two more pins, which swapMaster refuses, so the flop is rebuilt under its own name.
    set inst_name [$inst getName]
    set connections [lmap iterm [$inst getITerms] { list [[$iterm getMTerm] getName] [$iterm getNet] }]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
    foreach connection $connections {
      lassign $connection pin net
      if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SCE] connect $scan_enable
    $twin setOrient $orient
    $twin setOrigin {*}$origin
    $twin setPlacementStatus $status
    incr swapped
  } elseif {[$master getType] ne "BLOCK" && [$master isSequential] && ![string match sg13g2_sdf* $name] && ![string match sg13g2_slgcp* $name]} {
    error "[$inst getName]: $name has no scan twin"
  }
}
puts "Scan swap: $swapped flops"
