# ============================================================================
# scan_stitch.tcl: two scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set chain_count 2
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# The net behind a port, past the buffer that buffer_ports put on it
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set other [expr {[$iterm isInputSignal] ? "X" : "A"}]
      return [[$inst findITerm $other] getNet]
    }
  }
  return $net
}

# Scan flip-flops by location, in a serpentine over bands of four rows
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / $band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key [$inst getName]]
}
set names {}
foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
  lappend names [lindex $flop 2]
}

# The south half forms chain 0 and the north half chain 1, each starting
# next to the scan pins in the middle of the pin edge
set half [expr {([llength $names] + 1) / 2}]
set chains [list [lreverse [lrange $names 0 [expr {$half - 1}]]] [lrange $names $half end]]

# No chain ends on a synchronizer's first stage, which would then drive the
# scan port unsynchronized
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  while {[string match *stage1* [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }
  lset chains $chain $members
}

# Enable
set enable [port_net $block scan_en]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach name [lindex $chains $chain] {
    set inst [$block findInst $name]
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    set previous [$q getNet]
  }

  # The last Q drives scan_out in place of the RTL's tie cell
  set out [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
      }
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$out getITerms]] + [llength [$out getBTerms]] != 1} {
    error "scan_out\[$chain\] shares its tie net with other loads"
  }
  foreach iterm [$out getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }

  # A buffer drives the port, as at every other output
  set last [$block findInst [lindex $chains $chain end]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer$chain"]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_port$chain"]
  [$buffer findITerm X] connect $port_net
  foreach bterm [$out getBTerms] {
    $bterm disconnect
    $bterm connect $port_net
  }
  odb::dbNet_destroy $out
  puts "Scan chain $chain: [llength [lindex $chains $chain]] flip-flops"
}

# The port buffers need their supply pins on the grid
global_connect
