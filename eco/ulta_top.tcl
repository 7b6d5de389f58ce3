# ============================================================================
# ulta_top.tcl: REVISION register and spare groups on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
source $::env(ULTA_ROOT)/eco/spares.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Partition views of release 1.1
# ----------------------------------------------------------------------------

# The database holds the partition's release 1.0 abstract. Release 1.1 keeps
# its pins and obstructions and adds each pin's antenna figures, which are
# copied onto the master here so that antenna checks see the partition's
# gates.
set site_master [$db findMaster ulta_site]
set file [open $::env(ULTA_SITE_LEF)]
set pin ""
set figures 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line - name]} {
    set pin [$site_master findMTerm $name]
    if {$pin eq "NULL"} {
      error "eco: partition pin $name is not on the release 1.0 master"
    }
  } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)\s*(LAYER\s+(\S+))?\s*;} $line - kind area - layer_name]} {
    if {$pin eq ""} {
      error "eco: antenna figure outside a pin: $line"
    }
    set layer NULL
    if {$layer_name ne ""} {
      set layer [[$db getTech] findLayer $layer_name]
    }
    if {$kind eq "GATE"} {
      if {![$pin hasDefaultAntennaModel]} {
        $pin createDefaultAntennaModel
      }
      [$pin getDefaultAntennaModel] addGateAreaEntry $area $layer
    } else {
      $pin addDiffAreaEntry $area $layer
    }
    incr figures
  } elseif {[regexp {^\s*END\s+(\S+)} $line - name] && $pin ne "" && $name eq [$pin getName]} {
    set pin ""
  }
}
close $file
if {$figures == 0} {
  error "eco: no antenna figures in $::env(ULTA_SITE_LEF)"
}
puts "eco: $figures antenna figures on the partition's pins"

# Incremental routing starts before any edit
remove_fillers
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# REVISION register
# ----------------------------------------------------------------------------

proc find_flop {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    error "eco: no flip-flop $name"
  }
  return $inst
}

# A net carrying the signal of the given net with room for the needed loads:
# the net itself, or one that a buffer of it drives. Where every such net is
# full, a new buffer takes over one load of the net, a scan data input
# where there is one, since shift paths have time to spare.
proc tap_net {block net needed} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    set loads {}
    set next {}
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    if {[llength $loads] + $needed <= $::spare_tie_fanout} {
      return $candidate
    }
    lappend queue {*}$next
  }

  set moved ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      set moved $iterm
    }
  }
  if {$moved eq ""} {
    error "eco: no net of [$net getName] with room for a load, and no scan input to move"
  }
  set name "rev_tap_[regsub -all {[^A-Za-z0-9]+} [$net getName] _]"
  set name [string trimright $name _]
  lassign [[$moved getInst] getLocation] x y
  set buffer [new_cell $block sg13g2_buf_2 $name $x $y]
  [$buffer findITerm A] connect $net
  set tap [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $tap
  $moved disconnect
  $moved connect $tap
  lappend ::touched $net
  puts "eco: [$net getName] is full; $name takes over [[$moved getInst] getName]/SCD"
  return $tap
}

proc new_cell {block master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::patch_cells $inst
  return $inst
}

proc connect_new {block inst pin net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  [$inst findITerm $pin] connect $net
  return $net
}

proc attach {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set revision [expr {($::env(ULTA_REVISION_MAJOR) << 8) | $::env(ULTA_REVISION_MINOR)}]
set patch_cells {}
set ::touched {}

# Read data and response flops, and the patch around their centre
set data_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend data_flops [find_flop $block [format {u_regfile.reg_rdata\[%d\]$_DFFE_PP_} $bit]]
}
set error_flop [find_flop $block {u_regfile.reg_error$_DFFE_PP_}]
set sum_x 0
set sum_y 0
foreach inst $data_flops {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / 16}]
set centre_y [expr {$sum_y / 16}]

# Word address 0x00C: bits 11:4 low, bits 3 and 2 high
set address {}
for {set bit 2} {$bit < 12} {incr bit} {
  set net [$block findNet [format {reg_addr\[%d\]} $bit]]
  if {$net eq "NULL"} {
    error "eco: no net reg_addr\[$bit\]"
  }
  dict set address $bit [tap_net $block $net 1]
}
set read  [tap_net $block [$block findNet reg_read] 3]
set write [tap_net $block [$block findNet reg_write] 1]

set cell [new_cell $block sg13g2_nor4_1 rev_decode_high $centre_x $centre_y]
foreach pin {A B C D} bit {11 10 9 8} {
  attach $cell $pin [dict get $address $bit]
}
connect_new $block $cell Y rev_address_high_zero
set cell [new_cell $block sg13g2_nor4_1 rev_decode_low $centre_x $centre_y]
foreach pin {A B C D} bit {7 6 5 4} {
  attach $cell $pin [dict get $address $bit]
}
connect_new $block $cell Y rev_address_low_zero
set cell [new_cell $block sg13g2_and4_1 rev_decode $centre_x $centre_y]
connect_new $block $cell A rev_address_high_zero
connect_new $block $cell B rev_address_low_zero
attach $cell C [dict get $address 3]
attach $cell D [dict get $address 2]
connect_new $block $cell X rev_hit

set cell [new_cell $block sg13g2_or2_1 rev_access $centre_x $centre_y]
attach $cell A $read
attach $cell B $write
connect_new $block $cell X rev_access_any
set cell [new_cell $block sg13g2_and2_1 rev_select_error $centre_x $centre_y]
connect_new $block $cell A rev_hit
connect_new $block $cell B rev_access_any
connect_new $block $cell X rev_error_clear
foreach half {low high} {
  set cell [new_cell $block sg13g2_and2_1 rev_select_$half $centre_x $centre_y]
  connect_new $block $cell A rev_hit
  attach $cell B $read
  connect_new $block $cell X rev_read_$half
}

# A read of 0x00C is mapped, so it answers OKAY
set d_pin [$error_flop findITerm D]
set old [$d_pin getNet]
lassign [$error_flop getLocation] x y
set cell [new_cell $block sg13g2_nor2b_1 rev_error $x $y]
connect_new $block $cell A rev_error_clear
attach $cell B_N $old
$d_pin disconnect
connect_new $block $cell Y rev_error_next
$d_pin connect [$block findNet rev_error_next]
lappend ::touched $old

# Value bits: each from a tie cell of its own, with one of the other value
# beside it and its output open, so that a later release changes the value
# in metal alone
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [lindex $data_flops $bit]
  lassign [$flop getLocation] x y
  if {($revision >> $bit) & 1} {
    set tie sg13g2_tiehi
    set tie_pin L_HI
    set other sg13g2_tielo
  } else {
    set tie sg13g2_tielo
    set tie_pin L_LO
    set other sg13g2_tiehi
  }
  set cell [new_cell $block $tie rev_tie_$bit $x $y]
  connect_new $block $cell $tie_pin rev_value_$bit
  new_cell $block $other rev_alt_$bit $x $y

  set d_pin [$flop findITerm D]
  set old [$d_pin getNet]
  set cell [new_cell $block sg13g2_a21o_1 rev_or_$bit $x $y]
  connect_new $block $cell A1 [expr {$bit < 8 ? "rev_read_low" : "rev_read_high"}]
  connect_new $block $cell A2 rev_value_$bit
  attach $cell B1 $old
  $d_pin disconnect
  connect_new $block $cell X rev_next_$bit
  $d_pin connect [$block findNet rev_next_$bit]
  lappend ::touched $old
}
foreach bit [dict keys $address] {
  lappend ::touched [dict get $address $bit]
}
lappend ::touched $read $write
puts [format "eco: REVISION 0x%08x, %d cells" $revision [llength $patch_cells]]

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# None in a partition, in the channels between partitions, in an SRAM's
# halo or in the PHY's keep-out
set blocked {}
set sites {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch [$master getName] {
    ulta_site { lappend blocked [spare_macro_box $inst 0.0]; lappend sites $inst }
    rxphy_x4  { lappend blocked [spare_macro_box $inst 30.0] }
    default   { lappend blocked [spare_macro_box $inst 4.0] }
  }
}
foreach lower $sites {
  foreach upper $sites {
    set a [$lower getBBox]
    set b [$upper getBBox]
    if {[$a xMin] == [$b xMin] && [$b yMin] > [$a yMax]} {
      lappend blocked [list [$a xMin] [$a yMax] [$a xMax] [$b yMin]]
    }
  }
}
set points [spare_grid $block $::env(ULTA_SPARE_PITCH) $blocked]
set ::spare_leaves [clock_leaves $block]

# The north corridor above the partitions lies between grid lines
set top_edge 0
foreach inst $sites {
  set top_edge [expr {max($top_edge, [[$inst getBBox] yMax])}]
}
set core [$block getCoreArea]
set corridor_y [expr {($top_edge + [$core yMax]) / 2}]
set step [ord::microns_to_dbu $::env(ULTA_SPARE_PITCH)]
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  set covered 0
  foreach point $points {
    if {[lindex $point 0] == $x && abs([lindex $point 1] - $corridor_y) < $step} {
      set covered 1
    }
  }
  if {!$covered && [spare_point_free $block $x $corridor_y $blocked]} {
    lappend points [list $x $corridor_y]
  }
}

# Rows still out of reach, such as the strips beside the PHY's keep-out
set points [spare_cover $block $points $blocked $::env(ULTA_SPARE_REACH)]

set spares {}
set group 0
foreach point $points {
  lassign $point x y
  set name [format "g%02d" $group]
  lappend spares {*}[add_spare_group $block $name $x $y]
  puts [format "eco: spare group %s at %.2f %.2f" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr group
}
puts "eco: $group spare groups, [llength $spares] cells"

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set new_cells [concat $patch_cells $spares]
place_new_cells $block $new_cells
global_connect

set nets [dict create]
foreach net [concat [nets_of $new_cells] $::touched] {
  dict set nets [$net getName] $net
}
set rerouted [take_up_wires [dict values $nets]]
global_route -end_incremental -allow_congestion
puts "eco: [dict size $nets] nets routed, $rerouted of them rerouted"
route_eco [dict values $nets]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
