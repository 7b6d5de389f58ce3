# ============================================================================
# ulta_site.tcl: placed partition with three floorplan faults
# ============================================================================

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

# Lane pin moved to the west edge
set bterm [$block findBTerm lane_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal3] 0 100000 1000 100200
$bpin setPlacementStatus PLACED

# Queue SRAM turned in its place, pins towards the north edge
set sram [$block findInst u_queue.u_antenna1.u_macro]
set box [$sram getBBox]
set left [$box xMin]
set bottom [$box yMin]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation $left $bottom

# Chain cut at a flip-flop whose scan input another flip-flop drives,
# since spare flip-flops have theirs tied
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set driven 0
  foreach iterm [[$scan_input getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "Q"} {
      set driven 1
    }
  }
  if {$driven} {
    $scan_input disconnect
    puts "damaged: scan input of [$inst getName] cut"
    break
  }
}

write_db $::env(DAMAGE_OUT)
