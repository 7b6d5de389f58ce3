# ============================================================================
# keepout.tcl: placement keep-outs around the macros of ulta_top
# ============================================================================

# Each keep-out is a ring of strips beside its macro, never over it: the
# placers count a blockage over a macro twice (MPL-0065, GPL-0304).
set block [ord::get_db_block]

proc keep_out {inst width} {
  set box    [$inst getBBox]
  set die    [[ord::get_db_block] getDieArea]
  set left   [ord::dbu_to_microns [$box xMin]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set right  [ord::dbu_to_microns [$box xMax]]
  set top    [ord::dbu_to_microns [$box yMax]]
  set low    [expr {max($bottom - $width, [ord::dbu_to_microns [$die yMin]])}]
  set high   [expr {$top + $width}]
  create_blockage -region [list [expr {$left - $width}] $low $left $high]
  create_blockage -region [list $right $low [expr {$right + $width}] $high]
  create_blockage -region [list $left $top $right $high]
  if {$low < $bottom} {
    create_blockage -region [list $left $low $right $bottom]
  }
}

# PHY halo
# No cell within 30 um of the PHY. Its south side is the die edge.
keep_out [$block findInst u_phy] 30.0

# Partitions and SRAMs
# 2 um keeps cells off the macro edges.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ne "u_phy"} {
    keep_out $inst 2.0
  }
}
