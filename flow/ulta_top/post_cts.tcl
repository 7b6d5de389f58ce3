# ============================================================================
# post_cts.tcl: clock pins moved along the tree, port budgets, repair
# ============================================================================

# The tree builder gives each clock gate's output a tree of its own and
# hangs the gate at the leaves of the main tree, and it balances every
# partition's clock pin as a flip-flop although the partition's own tree
# lies behind it. Each such pin is moved up the main tree by the delay
# behind it, and the PHY's clk pin is put level with the flip-flops of its
# port. All times are the slow corner's.

set block [ord::get_db_block]

proc refresh {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Latest arrival of a rising clock edge at a pin, at one corner
proc arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Flip-flop clock pins below a clock net, through buffers
proc tree_flops {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set out [$inst findITerm X]
      if {[is_buffer $inst] && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      } elseif {[is_flop $inst]} {
        lappend pins [pin_name $iterm]
      }
    }
  }
  return $pins
}

proc arrivals {pins corner} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# A clk_core net with a free load, which only buffers separate from the port
proc open_tree_net {net} {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8} {
    return 0
  }
  for {set hops 0} {$hops < 64} {incr hops} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# The open tree net, driven within reach of a point, whose driver output
# arrives nearest the target
proc nearest_tree_net {target x y reach} {
  set best ""
  set best_error ""
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![open_tree_net $net]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach} {
      continue
    }
    set time [arrival [pin_name $driver] slow]
    if {$time eq ""} {
      continue
    }
    set error [expr {abs($time - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "post_cts: no open clk_core tree net within [ord::dbu_to_microns $reach] um"
  }
  return $best
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

refresh
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set free_pins [tree_flops [[$block findBTerm clk_core] getNet]]
set free_mean [mean [arrivals $free_pins slow]]
puts [format "post_cts: %d ungated flip-flops at %.3f ns on average" [llength $free_pins] $free_mean]

# Two rounds, since each move changes the load on the tree
for {set round 1} {$round <= 2} {incr round} {
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set behind [expr {[mean [arrivals [tree_flops [[$gate findITerm GCLK] getNet]] slow]] \
                      - [arrival [pin_name $clock] slow]}]
    lassign [$clock getAvgXY] - x y
    move_pin $clock [nearest_tree_net [expr {$free_mean - $behind}] $x $y [ord::microns_to_dbu 1500]]
  }
  refresh
}
foreach gate $gates {
  set times [arrivals [tree_flops [[$gate findITerm GCLK] getNet]] slow]
  puts [format "post_cts: %-45s flip-flops %.3f to %.3f ns" [$gate getName] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partition's insertion delay is its Liberty view's max_clock_tree_path.
# Its clock pin gets a buffer of its own, driven from the tree net that
# arrives nearest the top's mean less that delay.
set channel [open $::env(ULTA_SITE_SLOW_LIB)]
set liberty [read $channel]
close $channel
set clock_pin [string first {pin("clk_core")} $liberty]
set path [string first max_clock_tree_path $liberty $clock_pin]
if {$clock_pin < 0 || $path < 0 ||
    ![regexp -start $path {values\("([0-9.eE+-]+)"\)} $liberty -> insertion]} {
  error "post_cts: no max_clock_tree_path on clk_core in $::env(ULTA_SITE_SLOW_LIB)"
}
set free_mean [mean [arrivals $free_pins slow]]
set buffer_delay 0.1
puts [format "post_cts: partition insertion delay %.3f ns, pin target %.3f ns" \
  $insertion [expr {$free_mean - $insertion}]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ulta_site"} {
    lappend partitions $inst
  }
}
foreach inst $partitions {
  set pin [$inst findITerm clk_core]
  set name "clkbuf_[$inst getName]"
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  move_pin $pin $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $buffer setSourceType TIMING
  [$buffer findITerm X] connect $net
  dict set delay $inst $buffer_delay
}

# Three rounds, each with the delay that the one before measured from the
# source net to the partition pin. The buffer stands beside its source.
for {set round 1} {$round <= 3} {incr round} {
  foreach inst $partitions {
    set pin [$inst findITerm clk_core]
    set buffer [$block findInst "clkbuf_[$inst getName]"]
    lassign [$pin getAvgXY] - x y
    set source [nearest_tree_net [expr {$free_mean - $insertion - [dict get $delay $inst]}] $x $y \
                  [ord::microns_to_dbu 2000]]
    move_pin [$buffer findITerm A] $source
    $buffer setLocation {*}[[[$source getFirstOutput] getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  detailed_placement
  refresh
  foreach inst $partitions {
    set buffer [$block findInst "clkbuf_[$inst getName]"]
    dict set delay $inst [expr {[arrival [$inst getName]/clk_core slow] \
      - [arrival [pin_name [[[$buffer findITerm A] getNet] getFirstOutput]] slow]}]
  }
}
foreach inst $partitions {
  set pin_arrival [arrival [$inst getName]/clk_core slow]
  puts [format "post_cts: %s clk_core at %.3f ns, its flip-flops at about %.3f ns" [$inst getName] \
    $pin_arrival [expr {$pin_arrival + $insertion}]]
}

# ----------------------------------------------------------------------------
# Receive PHY
# ----------------------------------------------------------------------------

set phy_pins {}
foreach name $free_pins {
  if {[string match u_phy_if.* $name]} {
    lappend phy_pins $name
  }
}
set phy_mean [mean [arrivals $phy_pins slow]]
if {abs([arrival u_phy/clk slow] - $phy_mean) > 0.05} {
  set iterm [[$block findInst u_phy] findITerm clk]
  lassign [$iterm getAvgXY] - x y
  move_pin $iterm [nearest_tree_net $phy_mean $x $y [ord::microns_to_dbu 300]]
  refresh
}
foreach corner {slow fast} {
  set times [arrivals $phy_pins $corner]
  set phy [arrival u_phy/clk $corner]
  puts [format "post_cts: PHY clock at %s, clk %.3f ns, port flip-flops %.3f to %.3f ns (mean %.3f), skew %+.3f ns" \
    $corner $phy [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
    [expr {$phy - [mean $times]}]]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The SDC counts port delays from the registers' mean clock arrival, which
# exists only now; SDC_FILE is gone by this stage, hence the own variable
set ::clock_tree_built 1
source $::env(ULTA_TOP_SDC)

# The scan enable is left free, so that hold repair also sees the shift
# paths that sign-off times in its own mode. Both modes hold scan_en
# constant at sign-off, so its own setup paths into the scan enables are
# dropped here. Repair at global routing on run T2's tree spent itself on
# them.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Repair skips a net held constant, and so left scan_mode's net unbuffered
# with a 2.66 ns slew at sign-off (run T3). The flow frees it and drops its
# paths, which both sign-off modes hold constant.
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]

estimate_parasitics -placement
report_clock_latency -clock clk_core
repair_timing_helper
detailed_placement
check_placement -verbose
