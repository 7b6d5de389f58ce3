# ============================================================================
# vdda_check.tcl: VDDA strap IR drop and current density
# ============================================================================

# Run from the project's root: openroad -no_init -exit scripts/vdda_check.tcl
# VDDA_ODB, or VDDA_DEF with VDDA_LEFS, names the top's database.
#
# The drop is solved on a resistance network of the straps, not with
# analyze_power_grid, whose macro current comes from the power report. Each
# VDDA strap is a TopMetal2 rectangle that runs north from a block pin on the
# south edge, so every strap is a chain fed at its south end. The PHY's 70 mA
# is drawn from the parts of the straps that lie on its VDDA pins, shared by
# overlap area and spread evenly along each overlap. The pins' own metal
# inside the PHY is not counted, and neither is the supply beyond the pins.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file   [setting VDDA_ODB build/ulta_top/results/ihp-sg13g2/ulta_top/base/6_final.odb]
set tech_lef   [setting VDDA_TECH_LEF $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set supply_v   1.2
set current_a  0.070
set limit_pct  2.0
set step_um    0.1
set failures   0

proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {[info exists ::env(VDDA_DEF)]} {
  foreach lef $::env(VDDA_LEFS) {
    read_lef $lef
  }
  read_def $::env(VDDA_DEF)
} else {
  if {![file exists $odb_file]} {
    error "vdda_check: $odb_file does not exist"
  }
  read_db $odb_file
}
set block [ord::get_db_block]
set phy   [$block findInst u_phy]
set vdda  [$block findNet VDDA]
if {$phy eq "NULL" || $vdda eq "NULL"} {
  error "vdda_check: no u_phy or no VDDA net in [$block getName]"
}
set die_south [[$block getDieArea] yMin]
puts "database  [expr {[info exists ::env(VDDA_DEF)] ? $::env(VDDA_DEF) : $odb_file}]"

# Current density limits of the technology LEF, in mA per um of width
set limits {}
set layer_name ""
set lef_handle [open $tech_lef]
foreach line [split [read $lef_handle] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set limits $layer_name $value
  }
}
close $lef_handle

# ----------------------------------------------------------------------------
# PHY pins and block pins
# ----------------------------------------------------------------------------

set phy_box [$phy getBBox]
set vdda_iterm [$phy findITerm VDDA]
if {$vdda_iterm eq "NULL" || [$vdda_iterm getNet] ne $vdda} {
  error "vdda_check: u_phy/VDDA is not on the VDDA net"
}
set pin_shapes {}
foreach geometry [$vdda_iterm getGeometries] {
  lassign $geometry layer rect
  lappend pin_shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set feeds {}
foreach bterm [$vdda getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == $die_south} {
        lappend feeds [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

set straps {}
foreach swire [$vdda getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      check 0 "VDDA via at [um [$sbox xMin]] [um [$sbox yMin]] is outside the strap model"
      continue
    }
    set layer [[$sbox getTechLayer] getName]
    set where "[um [$sbox xMin]] to [um [$sbox xMax]] um"
    if {[$sbox yMin] != $die_south || [$sbox getDY] <= [$sbox getDX]} {
      check 0 "VDDA $layer box at $where is not a strap from the south edge"
      continue
    }
    set fed 0
    foreach feed $feeds {
      lassign $feed feed_layer left right
      if {$feed_layer eq $layer && $left < [$sbox xMax] && $right > [$sbox xMin]} {
        set fed 1
      }
    }
    check $fed "VDDA strap at $where has a block pin on the south edge"
    lappend straps [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
  }
}
check [expr {[llength $straps] > 0}] "VDDA has straps ([llength $straps])"

# Overlaps of straps and PHY pins, where the current is drawn
set overlap_total 0.0
set loads {}
foreach strap $straps {
  lassign $strap layer left bottom right top
  set intervals {}
  foreach pin $pin_shapes {
    lassign $pin pin_layer pin_left pin_bottom pin_right pin_top
    set width  [expr {min($right, $pin_right) - max($left, $pin_left)}]
    set height [expr {min($top, $pin_top) - max($bottom, $pin_bottom)}]
    if {$pin_layer ne $layer || $width <= 0 || $height <= 0} {
      continue
    }
    lappend intervals [list [expr {max($bottom, $pin_bottom)}] [expr {min($top, $pin_top)}] [expr {double($width) * $height}]]
    set overlap_total [expr {$overlap_total + double($width) * $height}]
  }
  lappend loads $intervals
}
foreach pin $pin_shapes {
  lassign $pin pin_layer pin_left pin_bottom pin_right pin_top
  set covered 0
  foreach strap $straps {
    lassign $strap layer left bottom right top
    if {$layer eq $pin_layer && $left < $pin_right && $right > $pin_left && $bottom < $pin_top && $top > $pin_bottom} {
      set covered 1
    }
  }
  check $covered "VDDA pin $pin_layer at y [um $pin_bottom] to [um $pin_top] um has a strap on it"
}
if {$overlap_total <= 0} {
  error "vdda_check: no strap lies on a VDDA pin of u_phy"
}

# ----------------------------------------------------------------------------
# Drop and current density
# ----------------------------------------------------------------------------

# Each strap is cut into steps; the current in a step is the load north of it.
set worst_drop 0.0
set worst_density 0.0
set worst_ratio 0.0
puts [format "%-10s %10s %8s %9s %9s %10s %10s %8s" layer x_um width_um length_um current_ma drop_mv ma_per_um limit]
foreach strap $straps intervals $loads {
  lassign $strap layer left bottom right top
  set width_um  [um [expr {$right - $left}]]
  set length_um [um [expr {$top - $bottom}]]
  set ohm_per_sq [[[ord::get_db_tech] findLayer $layer] getResistance]
  if {$ohm_per_sq <= 0} {
    error "vdda_check: $layer has no sheet resistance"
  }
  if {![dict exists $limits $layer]} {
    error "vdda_check: $tech_lef gives no DCCURRENTDENSITY for $layer"
  }
  set strap_current 0.0
  foreach interval $intervals {
    set strap_current [expr {$strap_current + $current_a * [lindex $interval 2] / $overlap_total}]
  }
  set steps [expr {max(1, int(ceil($length_um / $step_um)))}]
  set step  [expr {$length_um / $steps}]
  set drop 0.0
  for {set index 0} {$index < $steps} {incr index} {
    set y [expr {[um $bottom] + ($index + 0.5) * $step}]
    set north 0.0
    foreach interval $intervals {
      lassign $interval low high area
      set low  [um $low]
      set high [um $high]
      set share [expr {$current_a * $area / $overlap_total}]
      if {$y <= $low} {
        set north [expr {$north + $share}]
      } elseif {$y < $high} {
        set north [expr {$north + $share * ($high - $y) / ($high - $low)}]
      }
    }
    set drop [expr {$drop + $north * $ohm_per_sq * $step / $width_um}]
  }
  set density [expr {1000.0 * $strap_current / $width_um}]
  set limit   [dict get $limits $layer]
  puts [format "%-10s %10.2f %8.2f %9.2f %9.2f %10.3f %10.3f %8.1f" $layer [um $left] $width_um $length_um \
          [expr {1000.0 * $strap_current}] [expr {1000.0 * $drop}] $density $limit]
  set worst_drop    [expr {max($worst_drop, $drop)}]
  set worst_density [expr {max($worst_density, $density)}]
  set worst_ratio   [expr {max($worst_ratio, $density / $limit)}]
}

set limit_v [expr {$supply_v * $limit_pct / 100.0}]
check [expr {$worst_drop <= $limit_v}] [format "VDDA static drop %.3f mV (%.3f%%), at most %.1f mV" \
  [expr {1000.0 * $worst_drop}] [expr {100.0 * $worst_drop / $supply_v}] [expr {1000.0 * $limit_v}]]
check [expr {$worst_ratio <= 1.0}] [format "VDDA strap current density %.3f mA/um, %.1f%% of the LEF limit" \
  $worst_density [expr {100.0 * $worst_ratio}]]

if {$failures} {
  puts "vdda_check: $failures failed"
  exit 1
}
puts "vdda_check: pass"
