# ============================================================================
# check_floorplan.tcl: placed levels against the floorplan and scan targets
# ============================================================================

# Run from the project's root: openroad -no_init -exit scripts/check_floorplan.tcl
# FLOORPLAN_LEVELS is both (the default), partition or top. The targets of
# scripts/floorplan.mk hand in the databases and the flow's own settings. A
# missing database or setting fails, as does any failed item.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_results  build/ulta_top/results/ihp-sg13g2/ulta_top
set site_results build/ulta_site/results/ihp-sg13g2/ulta_site/release_2_0
set levels       [setting FLOORPLAN_LEVELS both]
set top_odb      [setting TOP_ODB $top_results/release_2_0_eco2/6_final.odb]
set site_odb     [setting SITE_ODB $site_results/6_final.odb]
set site_start   [setting SITE_FLOORPLAN_ODB $site_results/2_floorplan.odb]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# Microns to database units and back, at the units of the first database read
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rect_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lindex $boxes 0]
}

proc std_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

proc macro_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# A flow setting handed in by the make target, which fails its item when missing
proc flow_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return "not given"
  }
  return $::env($name)
}

# Wire shapes of a net as {layer xMin yMin xMax yMax}: a segment at its
# layer's width, a via under its upper layer, and a patch as its anchor
# point alone, since the decoder gives a patch's offsets only through
# references, which Tcl can't pass
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set width  0
  set points {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                         $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set width  [[$decoder getLayer] getWidth]
      set points {}
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      set width [expr {max($width, [[$decoder getRule] getWidth])}]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $points]} {
        lassign [lindex $points end] x0 y0
        lassign $point x1 y1
        set half [expr {$width / 2}]
        lappend shapes [list [[$decoder getLayer] getName] \
          [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      lappend points $point
    } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set box [$via getBBox]
      lassign [lindex $points end] x y
      lappend shapes [list [[$via getTopLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      set width [[$decoder getLayer] getWidth]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $points end] x y
      lappend shapes [list [[$decoder getLayer] getName] $x $y $x $y]
    }
  }
  return $shapes
}

# Signal nets with a wire on one of the layers given, and the count of
# routed signal nets
proc nets_on_layers {block layers} {
  set routed 0
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr routed
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] in $layers} {
        lappend found [$net getName]
        break
      }
    }
  }
  return [list $routed $found]
}

# Offending nets among the routed ones, with the first of them
proc wire_note {found routed} {
  if {$routed == 0} {
    return "no signal net routed yet"
  }
  set note "[llength $found] of $routed routed signal nets"
  if {[llength $found]} {
    append note ": [lindex $found 0]"
  }
  return $note
}

# The cell or port that continues a scan chain from a net: a scan input
# (SCD), reached directly or through buffers, or the chain's scan-out port.
proc chain_next {net port} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

# The partition scan input that a top-level scan port reaches, through
# buffers and hold delay cells: {instance pin}, or empty
proc partition_entry {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "ulta_site"} {
        return [list $inst [[$iterm getMTerm] getName]]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return ""
}

# Flip-flops on the chain from port_in to port_out, in order. It is an
# error when the chain forks, breaks or misses its port.
proc chain_flops {block port_in port_out} {
  set net [[$block findBTerm $port_in] getNet]
  set flops {}
  while {1} {
    set next [chain_next $net $port_out]
    if {[llength $next] != 1} {
      error "[llength $next] successors after [llength $flops] flip-flops"
    }
    if {$next eq "port"} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL" || [llength $flops] > 100000} {
      error "chain broken at [$next getName]"
    }
  }
}

# The port that clocks a flip-flop, through clock buffers, inverters and
# clock gates, or empty where the trace meets anything else
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Chain items: length, one clock domain, and no synchronizer first stage
# (stage1) at the end, where it would drive the scan port unsynchronized
proc check_chain {block label port_in port_out} {
  if {[catch {chain_flops $block $port_in $port_out} flops]} {
    check 0 "$label stitched from $port_in to $port_out ($flops)"
    return
  }
  set length [llength $flops]
  check [expr {$length > 0 && $length <= 1000}] "$label holds $length flip-flops, 1 to 1000"
  set roots {}
  foreach flop $flops {
    set root [clock_root $flop]
    if {$root eq ""} {
      set root "untraced from [$flop getName]"
    }
    if {$root ni $roots} {
      lappend roots $root
    }
  }
  check [expr {[llength $roots] == 1 && [string match clk_* [lindex $roots 0]]}] \
    "$label in one clock domain ([lrange $roots 0 2])"
  if {$length > 0} {
    set last [[lindex $flops end] getName]
    check [expr {![string match *stage1* $last]}] "$label ends on $last, no synchronizer first stage"
  }
}

if {$levels ni {both partition top}} {
  puts "FAIL  FLOORPLAN_LEVELS is $levels, not both, partition or top"
  exit 1
}
if {$levels eq "partition"} {
  puts "levels: the partition alone; no item of the top is checked"
} elseif {$levels eq "top"} {
  puts "levels: the top alone; no item of the partition's own database is checked"
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

if {$levels ne "top" && ![file exists $site_odb]} {
  check 0 "partition: database $site_odb exists"
} elseif {$levels ne "top"} {
  puts "partition: $site_odb"
  set site_db [odb::dbDatabase_create]
  odb::read_db $site_db $site_odb
  set site [[$site_db getChip] getBlock]
  set ::dbu [$site getDbUnitsPerMicron]
  lassign [rect_of [$site getDieArea]] - site_bottom site_right site_top
  set site_core [$site getCoreArea]

  # Pins
  # Every signal pin on the edge that faces the central column, lane pins
  # in its south half, towards the PHY, and sample pins in its north half.
  set off {}
  set middle [expr {($site_bottom + $site_top) / 2}]
  set lane_pins 0
  set sample_pins 0
  set misplaced {}
  foreach bterm [$site getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
      lappend off $name
      continue
    }
    lassign $box left bottom right top
    if {$right != $site_right} {
      lappend off $name
    }
    if {[string match lane_* $name]} {
      incr lane_pins
      if {$top > $middle} {
        lappend misplaced $name
      }
    } elseif {[string match smp_* $name]} {
      incr sample_pins
      if {$bottom < $middle} {
        lappend misplaced $name
      }
    }
  }
  check [expr {[llength $off] == 0}] "partition signal pins on its east edge ([llength $off] off it[expr {[llength $off] ? ": [lrange $off 0 4]" : ""}])"
  check [expr {$lane_pins > 0 && $sample_pins > 0 && [llength $misplaced] == 0}] \
    "lane pins in the edge's south half, sample pins in its north half ($lane_pins lane, $sample_pins sample, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"

  # Queue SRAMs
  # Side by side along the core's north edge, signal pins towards the logic.
  set srams {}
  foreach inst [$site getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  check [expr {[llength $srams] == 2}] "two queue SRAMs ([llength $srams])"
  set sram_bottoms {}
  foreach sram $srams {
    lassign [box_of $sram] left bottom right top
    lappend sram_bottoms $bottom
    set away 0
    foreach iterm [$sram getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getBBox] yMin] != $bottom} {
        incr away
      }
    }
    check [expr {$top == [$site_core yMax] && $away == 0}] \
      "[$sram getName] [$sram getOrient] on the core's north edge, signal pins on its south side ($away elsewhere)"
  }
  if {[llength $srams] == 2} {
    lassign [box_of [lindex $srams 0]] left0 - right0 -
    lassign [box_of [lindex $srams 1]] left1 - right1 -
    check [expr {[lindex $sram_bottoms 0] == [lindex $sram_bottoms 1] && ($right0 <= $left1 || $right1 <= $left0)}] \
      "queue SRAMs side by side"
  }

  # Halo
  # The flow cuts the rows this far around each SRAM.
  set halo_setting [flow_setting SITE_HALO]
  if {![string is double -strict $halo_setting]} {
    check 0 "partition SRAM halo, flow setting ULTA_SITE_HALO $halo_setting"
  } else {
    set halo [dbu $halo_setting]
    set intruders {}
    foreach sram $srams {
      lassign [box_of $sram] sram_left sram_bottom sram_right sram_top
      foreach inst [$site getInsts] {
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        lassign [box_of $inst] left bottom right top
        if {$right > $sram_left - $halo && $left < $sram_right + $halo &&
            $top > $sram_bottom - $halo && $bottom < $sram_top + $halo} {
          lappend intruders [$inst getName]
        }
      }
    }
    check [expr {[llength $intruders] == 0}] \
      "no cell within $halo_setting um of a queue SRAM ([llength $intruders] found[expr {[llength $intruders] ? ": [lindex $intruders 0]" : ""}])"
  }

  # Layers
  set site_layer [flow_setting SITE_MAX_ROUTING_LAYER]
  check [expr {$site_layer eq "Metal5"}] "partition routes signals up to Metal5 (flow setting $site_layer)"
  lassign [nets_on_layers $site {TopMetal1 TopMetal2}] routed high
  check [expr {[llength $high] == 0}] \
    "no partition signal wire above Metal5 ([wire_note $high $routed])"
  set supply {}
  foreach bterm [$site getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply [[$box getTechLayer] getName]
        }
      }
    }
  }
  check [expr {[llength $supply] > 0 && [lsort -unique $supply] eq "TopMetal1"}] \
    "partition supply pins on TopMetal1 ([lsort -unique $supply])"

  # Starting utilisation
  set planned [flow_setting SITE_UTILIZATION]
  check [expr {$planned eq "54"}] "partition floorplan sized at 54% (flow setting $planned)"
  if {[file exists $site_start]} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $site_start
    set start [[$start_db getChip] getBlock]
    set start_core [$start getCoreArea]
    set utilisation [expr {100.0 * ([std_cell_area $start] + [macro_area $start]) / (double([$start_core dx]) * [$start_core dy])}]
    check [expr {abs($utilisation - 54.0) <= 2.0}] [format "partition starting utilisation %.1f%%, 54%% planned" $utilisation]
  } else {
    check 0 "partition floorplan database $site_start exists"
  }

  # Chains
  set site_chains 0
  foreach bterm [$site getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    incr site_chains
    check_chain $site "partition chain $index" "scan_in\[$index\]" "scan_out\[$index\]"
  }
  check [expr {$site_chains == 2}] "partition has two chains ($site_chains)"
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

if {$levels eq "partition"} {
  puts "check_floorplan: the partition alone, $failures failed"
  exit [expr {$failures > 0}]
}

if {[info exists ::env(TOP_DEF)]} {
  foreach lef $::env(TOP_LEFS) {
    read_lef $lef
  }
  read_def $::env(TOP_DEF)
  set top_name $::env(TOP_DEF)
} elseif {[file exists $top_odb]} {
  read_db $top_odb
  set top_name $top_odb
} else {
  check 0 "top: database $top_odb exists"
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "top: $top_name"
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
lassign [rect_of [$block getDieArea]] die_left die_bottom die_right die_top
set core [$block getCoreArea]

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    check 0 "instance $name exists"
    puts "check_floorplan: $::failures failed"
    exit 1
  }
  return $inst
}

# Partitions
# Left column R0, right column MY, two a column with a channel of 50 um at
# most, and the central column between them.
set orient {u_site0 R0 u_site1 R0 u_site2 MY u_site3 MY}
foreach {name expected} $orient {
  set inst [instance $name]
  check [expr {[$inst getOrient] eq $expected}] "$name orientation [$inst getOrient], expected $expected"
}
lassign [box_of [instance u_site0]] s0_left s0_bottom s0_right s0_top
lassign [box_of [instance u_site1]] s1_left s1_bottom s1_right s1_top
lassign [box_of [instance u_site2]] s2_left s2_bottom s2_right s2_top
lassign [box_of [instance u_site3]] s3_left s3_bottom s3_right s3_top
check [expr {$s0_left == $s1_left && $s1_bottom > $s0_top}] "u_site1 stands above u_site0"
check [expr {$s2_left == $s3_left && $s3_bottom > $s2_top}] "u_site3 stands above u_site2"
check [expr {$s2_left > $s0_right}] "u_site2 and u_site3 form the right column"
set left_channel  [expr {$s1_bottom - $s0_top}]
set right_channel [expr {$s3_bottom - $s2_top}]
check [expr {$left_channel <= [dbu 50.0]}] "left channel [um $left_channel] um, at most 50"
check [expr {$right_channel <= [dbu 50.0]}] "right channel [um $right_channel] um, at most 50"
set central_left  $s0_right
set central_right $s2_left
set central [expr {$central_right - $central_left}]
check [expr {abs($central - [dbu 800.0]) <= [dbu 40.0]}] "central column [um $central] um, about 800"
set corridor [expr {[$core yMax] - max($s1_top, $s3_top)}]
check [expr {$corridor >= [dbu 40.0]}] "north corridor [um $corridor] um, at least 40"

# PHY
# Abutting the middle of the south edge, R0, halo of 30 um free of cells.
set phy [instance u_phy]
lassign [box_of $phy] phy_left phy_bottom phy_right phy_top
check [expr {[$phy getOrient] eq "R0"}] "u_phy orientation [$phy getOrient], expected R0"
check [expr {$phy_bottom == $die_bottom}] "u_phy abuts the south edge"
set offset [expr {($phy_left + $phy_right) / 2 - ($die_left + $die_right) / 2}]
check [expr {abs($offset) <= [dbu 1.0]}] "u_phy centred on the south edge (off by [um $offset] um)"
check [expr {$phy_left >= $central_left && $phy_right <= $central_right}] "u_phy lies under the central column"
set halo [dbu 30.0]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_of $inst] left bottom right top
  if {$right > $phy_left - $halo && $left < $phy_right + $halo && $top > $phy_bottom - $halo && $bottom < $phy_top + $halo} {
    lappend intruders [$inst getName]
  }
}
check [expr {[llength $intruders] == 0}] "no cell within 30 um of u_phy ([llength $intruders] found[expr {[llength $intruders] ? ": [lindex $intruders 0]" : ""}])"

# Signal wires over the PHY
# A wire may enter the PHY's outline only where it lands on the PHY's own
# pin of its net. Half a micron around the pin covers the via enclosure.
set access [dbu 0.5]
set routed 0
set over {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set landings {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $phy} {
      lassign [box_of $iterm] left bottom right top
      lappend landings [list [expr {$left - $access}] [expr {$bottom - $access}] \
                             [expr {$right + $access}] [expr {$top + $access}]]
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer left bottom right top
    if {$right <= $phy_left || $left >= $phy_right || $top <= $phy_bottom || $bottom >= $phy_top} {
      continue
    }
    set left   [expr {max($left, $phy_left)}]
    set bottom [expr {max($bottom, $phy_bottom)}]
    set right  [expr {min($right, $phy_right)}]
    set top    [expr {min($top, $phy_top)}]
    set landed 0
    foreach landing $landings {
      lassign $landing pin_left pin_bottom pin_right pin_top
      if {$left >= $pin_left && $bottom >= $pin_bottom && $right <= $pin_right && $top <= $pin_top} {
        set landed 1
      }
    }
    if {!$landed} {
      lappend over "[$net getName] $layer"
      break
    }
  }
}
check [expr {[llength $over] == 0}] \
  "no signal wire over u_phy off its own pins ([wire_note $over $routed])"

# PHY interface fence
# Every cell of u_phy_if inside the band 30 to about 130 um north of the PHY.
set fence [$block findRegion phy_interface]
check [expr {$fence ne "NULL"}] "fence phy_interface exists"
set fenced 0
set outside {}
foreach inst [$block getInsts] {
  if {![string match "u_phy_if.*" [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr fenced
  lassign [box_of $inst] left bottom right top
  if {$bottom < $phy_top + $halo || $top > $phy_top + [dbu 135.0] ||
      $left < $phy_left - $halo || $right > $phy_right + $halo} {
    lappend outside [$inst getName]
  }
}
check [expr {$fenced > 0}] "PHY interface cells found ($fenced)"
check [expr {[llength $outside] == 0}] "PHY interface cells in the band 30 to 135 um north of u_phy ([llength $outside] outside)"

# Capture SRAMs
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    continue
  }
  incr srams
  lassign [box_of $inst] left bottom right top
  check [expr {$left >= $central_left && $right <= $central_right && $bottom > $phy_top + $halo}] \
    "[$inst getName] in the central column above the PHY"
}
check [expr {$srams == 4}] "four capture SRAMs ($srams)"

# Pins
# sb_* north over the central column; AXI4-Lite and clocks west in the left
# channel; resets and scan west in the corridor; rx_p and rx_n south on the
# PHY's own serial pins.
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    dict lappend sides "unplaced" $name
    continue
  }
  lassign $box left bottom right top
  set north [expr {$top == $die_top}]
  set west  [expr {$left == $die_left}]
  set south [expr {$bottom == $die_bottom}]
  if {[string match sb_* $name]} {
    set ok [expr {$north && $left >= $central_left && $right <= $central_right}]
    set rule "north over the central column"
  } elseif {$name in {rst_n s_axi_aresetn} || [string match scan_* $name]} {
    set ok [expr {$west && $bottom >= max($s1_top, $s3_top)}]
    set rule "west in the north corridor"
  } elseif {[string match s_axi_* $name] || $name in {clk_core clk_axi}} {
    set ok [expr {$west && $bottom >= $s0_top && $top <= $s1_bottom}]
    set rule "west in the left channel"
  } elseif {[regexp {^rx_[pn]} $name]} {
    set ok 0
    set mterm [[$phy getMaster] findMTerm $name]
    if {$mterm ne "NULL" && $south} {
      set pin [$mterm getBBox]
      set pin_left  [expr {$phy_left + [$pin xMin]}]
      set pin_right [expr {$phy_left + [$pin xMax]}]
      set ok [expr {$left < $pin_right && $right > $pin_left}]
    }
    set rule "south on the PHY's serial pin"
  } else {
    set ok 0
    set rule "no side rule"
  }
  if {!$ok} {
    dict lappend sides $rule $name
  }
}
check [expr {[dict size $sides] == 0}] "every pin on its side"
dict for {rule names} $sides {
  puts "      [llength $names] pins not $rule: [lrange $names 0 4]"
}

# Routing layers
set top_layer [flow_setting TOP_MAX_ROUTING_LAYER]
check [expr {$top_layer eq "TopMetal1"}] "top routes signals up to TopMetal1 (flow setting $top_layer)"
lassign [nets_on_layers $block TopMetal2] routed high
check [expr {[llength $high] == 0}] \
  "no top signal wire on TopMetal2 ([wire_note $high $routed])"

# Utilisation
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "      top: standard cells %.1f%% and macros %.1f%% of the core" \
  [expr {100.0 * [std_cell_area $block] / $core_area}] [expr {100.0 * [macro_area $block] / $core_area}]]

# Scan at the top
# A chain through a partition passes its scan ports, and every partition
# chain must be reached. The top's own chains are traced flip-flop by
# flip-flop.
set chains 0
set entries {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chains
  set port "scan_out\[$index\]"
  set entry [partition_entry [$bterm getNet]]
  if {$entry ne ""} {
    lassign $entry inst pin
    lappend entries "[$inst getName] $pin"
    set exit [regsub {scan_in} $pin scan_out]
    set next [chain_next [[$inst findITerm $exit] getNet] $port]
    check [expr {$next eq "port"}] "chain $index passes [$inst getName] from $pin to $exit and on to $port"
    continue
  }
  check_chain $block "top chain $index" "scan_in\[$index\]" $port
}
check [expr {$chains > 0}] "top scan ports found ($chains chains)"
set expected {}
foreach name {u_site0 u_site1 u_site2 u_site3} {
  lappend expected "$name scan_in\[0\]" "$name scan_in\[1\]"
}
check [expr {[lsort $entries] eq [lsort $expected]}] \
  "each partition's two chains reach top scan ports ([llength [lsort -unique $entries]] of 8)"

puts "check_floorplan: [expr {$levels eq "top" ? "the top alone, " : ""}]$failures failed"
if {$failures} {
  exit 1
}
