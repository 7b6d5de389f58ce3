# ============================================================================
# keepout.tcl: rows cut around the macros of ulta_top
# ============================================================================

# Keep-outs are made by cutting rows, not by placement blockages: the global
# placer counts every blockage into the PHY interface fence and diverges
# (GPL-0305).
# Above and below a macro the halo is one row and a bit: the capture SRAMs'
# n-well reaches their north edge, and a row 2.18 um above it brought its
# cells' n-well within the 1.8 um p-well width of NW.b1 (run T2).
cut_rows -halo_width_x 2.0 -halo_width_y 4.0

# PHY halo
# No row, so no cell of any kind, within 30 um of the PHY.
set block [ord::get_db_block]
set halo  [ord::microns_to_dbu 30.0]
set box   [[$block findInst u_phy] getBBox]
set left  [expr {[$box xMin] - $halo}]
set right [expr {[$box xMax] + $halo}]
set top   [expr {[$box yMax] + $halo}]
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMin] >= $top || [$bounds xMax] <= $left || [$bounds xMin] >= $right} {
    continue
  }
  set site   [$row getSite]
  set width  [$site getWidth]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set name   [$row getName]
  set west   [expr {max(0, ($left - $x) / $width)}]
  set east   [expr {($right - $x + $width - 1) / $width}]
  set count  [$row getSiteCount]
  odb::dbRow_destroy $row
  if {$west > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $width
  }
  if {$east < $count} {
    odb::dbRow_create $block ${name}_east $site [expr {$x + $east * $width}] $y $orient HORIZONTAL \
      [expr {$count - $east}] $width
  }
}
