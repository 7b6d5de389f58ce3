# ============================================================================
# keepout.tcl: placement keep-outs around the macros of ulta_top
# ============================================================================

# Drawn once the macros are fixed: the macro placer counts a blockage over a
# macro twice and stops (MPL-0065).
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# PHY halo
# No cell within 30 um of the PHY. Its south side is the die edge.
set box [[$block findInst u_phy] getBBox]
set halo 30.0
create_blockage -region [list [expr {[um [$box xMin]] - $halo}] [um [$box yMin]] \
                              [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]

# Partitions and SRAMs
# 2 um keeps cells off the macro edges.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] eq "u_phy"} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list [expr {[um [$box xMin]] - 2.0}] [expr {[um [$box yMin]] - 2.0}] \
                                [expr {[um [$box xMax]] + 2.0}] [expr {[um [$box yMax]] + 2.0}]]
}
