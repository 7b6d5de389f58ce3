# ============================================================================
# pins.tcl: partition pins on the edge that faces the central column
# ============================================================================

# The R0 copies have the central column to the east; the mirrored copies turn
# this edge west. Lane pins sit near the south end, towards the PHY, and the
# sample pins near the north end, towards the correlator and the bus.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Port groups from south to north
set groups {
  south  {lane_*}
  middle {tl_* rst_n clk_core scan_en scan_mode scan_in* scan_out* cfg_*}
  north  {sts_* smp_*}
}
set placed {}
set group_pins {}
foreach {group patterns} $groups {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0} {
        lappend matches $name
      }
    }
    if {![llength $matches]} {
      error "no port matches $pattern"
    }
    foreach name [lsort -dictionary $matches] {
      lappend names $name
      lappend placed $name
    }
  }
  dict set group_pins $group $names
}

# Every signal port needs a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# Edge length, short of the SRAM row that macros.tcl lays along the north
# edge and that reaches the pin edge
set top [$core yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set top [expr {min($top, [$core yMax] - [$master getHeight])}]
  }
}
set low [expr {double([$core yMin]) / $dbu + 20.0}]
set high [expr {double($top) / $dbu - 20.0}]

# One pin every ten horizontal tracks, closer only where the edge is short,
# alternating Metal3 and Metal5, with 20 um between groups
set track 0.42
set layers {Metal3 Metal5}
set gap 20.0
set x [expr {double([$die xMax]) / $dbu}]
set south [dict get $group_pins south]
set middle [dict get $group_pins middle]
set north [dict get $group_pins north]
set spaces [expr {[llength $south] + [llength $middle] + [llength $north] - 3}]
set pitch [expr {min(10, floor(($high - $low - 2 * $gap) / $spaces / $track)) * $track}]
if {$pitch < 2 * $track} {
  error "the pin edge is too short for [llength $placed] pins"
}

proc place_group {names first pitch x layers track} {
  set index 0
  foreach name $names {
    set y [expr {round(($first + $index * $pitch) / $track) * $track}]
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] \
      -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    incr index
  }
}

# Lane pins from the south end up, sample pins from the north end down, and
# the middle group centred in what is left between them
set south_end [expr {$low + ([llength $south] - 1) * $pitch}]
set north_start [expr {$high - ([llength $north] - 1) * $pitch}]
set middle_length [expr {([llength $middle] - 1) * $pitch}]
set middle_start [expr {($south_end + $north_start - $middle_length) / 2.0}]
place_group $south $low $pitch $x $layers $track
place_group $middle $middle_start $pitch $x $layers $track
place_group $north $north_start $pitch $x $layers $track
