# ============================================================================
# new_cells.tcl: cells of an ECO database absent from its start
# ============================================================================

# Writes one line per new cell (name, master, box in microns) to NEW_CELLS,
# fill aside, and prints the count by master
set start [odb::dbDatabase_create]
odb::read_db $start $::env(NEW_START)
set old [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set old [$inst getName] 1
}

read_db $::env(NEW_ODB)
set block [ord::get_db_block]
set out [open $::env(NEW_CELLS) w]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $old [$inst getName]] || [string match sg13g2_fill_* $master]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" [$inst getName] $master \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  dict incr masters $master
}
close $out
set total 0
dict for {master count} $masters {
  puts [format "new_cells: %-18s %5d" $master $count]
  incr total $count
}
puts "new_cells: $total new cells, fill aside"
