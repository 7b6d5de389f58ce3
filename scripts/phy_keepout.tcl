# ============================================================================
# phy_keepout.tcl: no signal routing over the PHY, no cell in its halo
# ============================================================================

# Run from the project's root: openroad -no_init -exit scripts/phy_keepout.tcl
# KEEPOUT_ODB, or KEEPOUT_DEF with KEEPOUT_LEFS, names the routed top.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [setting KEEPOUT_ODB build/ulta_top/results/ihp-sg13g2/ulta_top/base/6_final.odb]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc clip {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

proc bloat {box amount} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {[info exists ::env(KEEPOUT_DEF)]} {
  foreach lef $::env(KEEPOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(KEEPOUT_DEF)
  puts "database  $::env(KEEPOUT_DEF)"
} else {
  if {![file exists $odb_file]} {
    error "phy_keepout: $odb_file does not exist"
  }
  read_db $odb_file
  puts "database  $odb_file"
}
set block [ord::get_db_block]
set phy   [$block findInst u_phy]
if {$phy eq "NULL"} {
  error "phy_keepout: no u_phy in [$block getName]"
}
set box [$phy getBBox]
set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
puts "u_phy     [um [lindex $outline 0]] [um [lindex $outline 1]] [um [lindex $outline 2]] [um [lindex $outline 3]] um"

# ----------------------------------------------------------------------------
# Serial lane ports
# ----------------------------------------------------------------------------

# The serial lane nets carry no wire, so each port must lie on its PHY pin:
# its shape overlaps the pin's on one layer
set lanes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^rx_[pn]\[[0-9]\]$} $name]} {
    continue
  }
  incr lanes
  set pin_boxes {}
  set pin_box [[$phy findITerm $name] getBBox]
  foreach mpin [[[$phy getMaster] findMTerm $name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend pin_boxes [list [[$geometry getTechLayer] getName] \
        [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
    }
  }
  set joined 0
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set port_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach pin_box $pin_boxes {
        if {[lindex $pin_box 0] eq $layer && [overlaps $port_box [lindex $pin_box 1]]} {
          set joined 1
        }
      }
    }
  }
  check $joined "$name port lies on its u_phy pin"
}
check [expr {$lanes == 8}] "serial lane ports found: $lanes of 8"

# ----------------------------------------------------------------------------
# Halo
# ----------------------------------------------------------------------------

set halo [bloat $outline [ord::microns_to_dbu 30.0]]
set intruders {}
foreach inst [$block getInsts] {
  if {$inst eq $phy} {
    continue
  }
  set inst_box [$inst getBBox]
  if {[overlaps [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]] $halo]} {
    lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
  }
}
check [expr {[llength $intruders] == 0}] \
  "no cell within 30 um of u_phy ([llength $intruders] found[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}])"

# ----------------------------------------------------------------------------
# Signal wires and vias over the PHY
# ----------------------------------------------------------------------------

# A net may touch the PHY only on the PHY's own pins of that net, where the
# router lands on them; a little slack covers the via enclosure there.
set access [ord::microns_to_dbu 0.5]
set routed_nets 0
set offenders {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set allowed {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $phy} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend allowed [bloat [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $access]
    }
  }
  set shapes {}

  # Block pins
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend shapes [list "pin [[$pin_box getTechLayer] getName]" \
                          [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
      }
    }
  }

  # Routed segments, vias and patches
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $decoder begin $wire
    set layer  ""
    set width  0
    set points {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION ||
          $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
        set layer  [$decoder getLayer]
        set width  [$layer getWidth]
        set points {}
      } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
        set width [expr {max($width, [[$decoder getRule] getWidth])}]
      } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $points]} {
          lassign [lindex $points end] x0 y0
          lassign $point x1 y1
          set segment [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
          lappend shapes [list "wire [$layer getName]" [bloat $segment [expr {$width / 2}]]]
        }
        lappend points $point
      } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set via_box [$via getBBox]
        lassign [lindex $points end] x y
        lappend shapes [list "via [$via getName]" [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                                    [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]]
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        # The decoder gives a patch's offsets only through references, which
        # Tcl can't pass. A patch lies next to its point, so one micron
        # around that point is taken, and the point alone decides when it
        # is on a PHY pin.
        lassign [lindex $points end] x y
        lappend shapes [list "patch [$layer getName]" [bloat [list $x $y $x $y] [ord::microns_to_dbu 1.0]] [list $x $y $x $y]]
      }
    }
  }

  foreach shape $shapes {
    lassign $shape kind rect anchor
    if {![overlaps $rect $outline]} {
      continue
    }
    set part [clip $rect $outline]
    if {$anchor ne ""} {
      if {![overlaps $anchor $outline]} {
        continue
      }
      set part $anchor
    }
    set landed 0
    foreach pin_rect $allowed {
      if {[inside $part $pin_rect]} {
        set landed 1
      }
    }
    if {!$landed} {
      lappend offenders "[$net getName] $kind at [um [lindex $part 0]] [um [lindex $part 1]]"
    }
  }
}
if {$routed_nets == 0} {
  error "phy_keepout: no net of [$block getName] has routing"
}
puts "routed    $routed_nets signal and clock nets read"
foreach offender [lrange $offenders 0 9] {
  puts "          $offender"
}
check [expr {[llength $offenders] == 0}] \
  "no signal wire, via or pin over u_phy other than on its own pins ([llength $offenders] found)"

if {$failures} {
  puts "phy_keepout: $failures failed"
  exit 1
}
puts "phy_keepout: pass"
