# ============================================================================
# top_eco.tcl: release 1.0's repair round, clock drivers sized by arrival
# ============================================================================

# Release 1.0's round puts a buffer of its own in front of clock pins that
# slew over ULTA_ECO_CLOCK_SLEW. On release 2.0's balanced tree that added
# about 0.3 ns to those flip-flops, and the flat spread rose from 0.427 to
# 0.709 ns (run Q4). Release 2.0 sets that limit out of reach and instead
# resizes clock drivers by their flip-flops' arrival in sign-off's
# extraction, which this round reads, just before the round's design
# repair, whose legalization and rerouting then take them in.
#
# With sign-off's parasitics the routed top spread its own flip-flops over
# 0.421 ns against 0.304 ns with placement parasitics (run Q5): the late end
# (2.88 ns) lay below one sg13g2_buf_8 branch whose long routed net slowed
# the edge at its leaves (0.26 ns a stage against 0.13), the early end
# (2.46 ns) on short gated leaves, and the PHY clock pin 0.154 ns late
# behind an sg13g2_buf_4 whose routed wire ran 830 um round the PHY's
# congested north edge. Each round therefore
# - gives the next size up to the topmost clock buffer of each subtree
#   whose flip-flops all arrive after the median, and more than
#   ULTA_REL20_CLOCK_WINDOW after it on average,
# - gives the next size up to a clock buffer whose loads slew over
#   ULTA_REL20_CLOCK_SLEW, where its flip-flops arrive at or after the
#   median,
# - sizes the PHY's own buffer up or down while its clock pin stands more
#   than ULTA_REL20_PHY_WINDOW from its port flip-flops' mean,
# - sizes each partition's clock tap buffer up or down while the middle of
#   its flip-flops' window stands more than ULTA_REL20_SITE_WINDOW from the
#   median: the balancing step centred the partitions within 0.1 ns on
#   placement parasitics, and routed they lay 0.22 ns apart (u_site2 at
#   2.598 ns, u_site3 at 2.821 ns on average, run R7), which set the flat
#   spread at 0.387 ns.
# - slows each subtree whose flip-flops all arrive before the median, and
#   more than ULTA_REL20_CLOCK_WINDOW before it on average, by a delay
#   element put in front of its topmost clock buffer: of a buffer and the
#   three delay cells, the one that brings the subtree's mean arrival
#   nearest the median, where no flip-flop below it then arrives after the
#   top's latest one and the element's loads slew within
#   ULTA_REL20_CLOCK_SLEW. The balancing step places its relays on
#   placement parasitics, so routing can leave a relay's subtree early; a
#   smaller leaf buffer there makes its flip-flops no later, and a smaller
#   relay driver slews the relay's long wire far over the limit. A later
#   round sizes the element of an earlier one again while its subtree lies
#   early or late.
# The median is that of the top's flip-flops at the slow corner. Other
# buffers that feed a partition's clock pin are left as they are.

namespace eval ::rel20_eco {
  variable up   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                 sg13g2_buf_8 sg13g2_buf_16}
  variable down {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}  ;# the PHY's alone
  # Delay elements for an early subtree, shortest first
  variable delays {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}

proc ::rel20_eco::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# A delay element that an earlier round put in front of an early subtree
proc ::rel20_eco::is_delay {inst} {
  return [string match *_clock_delay_* [$inst getName]]
}

proc ::rel20_eco::is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# A clock buffer's or gate's clock input
proc ::rel20_eco::input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc ::rel20_eco::output {inst} {
  foreach name {X GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Flip-flops, partitions and the PHY below a net, through buffers and gates
proc ::rel20_eco::below {net} {
  set flops {}
  set macros 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        incr macros
      } elseif {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops [$inst getName]
        }
      } else {
        set out [output $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return [list $flops $macros]
}

proc ::rel20_eco::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Slow-corner clk_core arrival (ns) at each named flip-flop, timing brought
# up to date first
proc ::rel20_eco::arrivals_of {flops} {
  variable clock_pins
  sta::worst_slack_cmd max
  set times {}
  foreach flop $flops {
    set pin_times [::clock_arrival::at_vertex [lindex [[dict get $clock_pins $flop] vertices] 0] rise]
    if {![dict exists $pin_times clk_core slow]} {
      error "eco: no clk_core arrival at $flop/CLK"
    }
    lappend times [expr {[dict get $pin_times clk_core slow] * 1e9}]
  }
  return $times
}

# Worst slew (ns) at the loads of an instance's output
proc ::rel20_eco::load_slew {inst} {
  set slew 0.0
  foreach iterm [[[output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set slew [expr {max($slew, [get_property [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] slew_max])}]
    }
  }
  return $slew
}

# Slows the subtree below inst, whose flip-flops (flops) arrive at middle
# on average: a new delay element in front of inst, or the element inst
# itself, takes each size of the delay list in turn, timed on the
# extraction (the element's own output net has no wire yet), and keeps the
# one whose subtree mean lies nearest the median, where no flip-flop below
# it arrives after latest and the element's loads slew within the limit.
# A new element that brings the subtree no nearer is taken out again.
proc ::rel20_eco::delay_subtree {inst flops middle median latest} {
  variable delays
  set block [ord::get_db_block]
  set slew_limit $::env(ULTA_REL20_CLOCK_SLEW)
  if {[is_delay $inst]} {
    set cell $inst
    set kept [[$cell getMaster] getName]
  } else {
    set count 0
    while {[$block findInst "$::env(FLOW_VARIANT)_clock_delay_$count"] ne "NULL"} {
      incr count
    }
    set name "$::env(FLOW_VARIANT)_clock_delay_$count"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delays 0]] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    $cell setSourceType TIMING
    set in [input $inst]
    set source [$in getNet]
    $in disconnect
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $branch
    $in connect $branch
    set kept ""
  }
  set best $kept
  set best_error [expr {abs($middle - $median)}]
  foreach master $delays {
    $cell swapMaster [[ord::get_db] findMaster $master]
    set times [arrivals_of $flops]
    set mean [mean $times]
    set last [tcl::mathfunc::max {*}$times]
    set slew [load_slew $cell]
    set error [expr {abs($mean - $median)}]
    puts [format "eco: %s as %s: flip-flops below at %.3f ns on average, latest %.3f ns, loads slew %.3f ns" \
      [$cell getName] $master $mean $last $slew]
    if {$last <= $latest && $slew <= $slew_limit && $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  if {$best eq ""} {
    $in disconnect
    [$cell findITerm A] disconnect
    [$cell findITerm X] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $branch
    $in connect $source
    puts [format "eco: no delay element brings the flip-flops below %s (%.3f ns) nearer the median" [$inst getName] $middle]
    return 0
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
  if {$kept eq ""} {
    puts [format "eco: %s (%s) put in front of %s, flip-flops below at %.3f ns, early" [$cell getName] $best [$inst getName] $middle]
  } elseif {$kept ne $best} {
    puts [format "eco: %s %s -> %s, flip-flops below at %.3f ns" [$cell getName] $kept $best $middle]
  } else {
    puts [format "eco: %s kept as %s, flip-flops below at %.3f ns" [$cell getName] $best $middle]
    return 0
  }
  return 1
}

proc ::rel20_eco::resize {inst table reason} {
  set master [[$inst getMaster] getName]
  if {![dict exists $table $master]} {
    puts "eco: clock driver [$inst getName] ($master) has no size to go to, $reason"
    return
  }
  set other [dict get $table $master]
  $inst swapMaster [[ord::get_db] findMaster $other]
  puts "eco: clock driver [$inst getName] $master -> $other, $reason"
}

proc ::rel20_eco::clock_sizes {} {
  variable up
  variable down
  if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set block [ord::get_db_block]
  set slew_limit $::env(ULTA_REL20_CLOCK_SLEW)
  set window $::env(ULTA_REL20_CLOCK_WINDOW)
  set phy_window $::env(ULTA_REL20_PHY_WINDOW)

  # Arrival of every top flip-flop on clk_core, slow corner, ns
  set arrivals [dict create]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  variable clock_pins [dict create]
  dict for {pin corners} [dict get $latencies clk_core] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set arrivals $name [expr {[dict get $corners slow] * 1e9}]
    dict set clock_pins $name $pin
  }
  set sorted [lsort -real [dict values $arrivals]]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  puts [format "eco: clk_core at the top's flip-flops %.3f to %.3f ns, median %.3f ns" \
    [lindex $sorted 0] [lindex $sorted end] $median]

  # Each partition's tap buffer, which drives the wire to the buffer at its
  # clock pin, by the middle of its flip-flops' window against the median:
  # the pin's arrival plus the mean of the minimum and maximum clock tree
  # paths of the partition's slow Liberty view
  set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */ulta_site_*.lib]
  if {$view eq ""} {
    error "eco: no partition view in SLOW_LIB_FILES"
  }
  set channel [open $view]
  set liberty [read $channel]
  close $channel
  set clock_pin [string first {pin("clk_core")} $liberty]
  set insertion {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $liberty $clock_pin]
    if {$clock_pin < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.eE+-]+)"\)} $liberty -> value]} {
      error "eco: no $type on clk_core in $view"
    }
    lappend insertion $value
  }
  set site_middle [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
  set site_window $::env(ULTA_REL20_SITE_WINDOW)
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ulta_site"} {
      continue
    }
    set tap [$block findInst "clock_balance_[$inst getName]_tap"]
    if {$tap eq "NULL"} {
      error "eco: [$inst getName] has no clock tap buffer"
    }
    set pin_times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk_core] vertices] 0] rise]
    set error [expr {[dict get $pin_times clk_core slow] * 1e9 + $site_middle - $median}]
    set reason [format "%s flip-flops %+.3f ns from the median" [$inst getName] $error]
    if {$error > $site_window} {
      resize $tap $up $reason
    } elseif {$error < -$site_window} {
      resize $tap $down $reason
    } else {
      puts "eco: [$inst getName] flip-flops [format %+.3f $error] ns from the median, its tap buffer kept"
    }
  }

  # The PHY's own buffer, by its pin against its port flip-flops
  set phy_buffer [$block findInst clock_balance_u_phy]
  if {$phy_buffer ne "NULL"} {
    set phy_times {}
    dict for {name time} $arrivals {
      if {[string match u_phy_if.* $name]} {
        lappend phy_times $time
      }
    }
    set phy_times_pin [::clock_arrival::at_vertex [lindex [[get_pins u_phy/clk] vertices] 0] rise]
    set skew [expr {[dict get $phy_times_pin clk_core slow] * 1e9 - [mean $phy_times]}]
    if {$skew > $phy_window} {
      resize $phy_buffer $up [format "PHY clock pin %+.3f ns from its port flip-flops" $skew]
    } elseif {$skew < -$phy_window} {
      resize $phy_buffer $down [format "PHY clock pin %+.3f ns from its port flip-flops" $skew]
    } else {
      puts [format "eco: PHY clock pin %+.3f ns from its port flip-flops, its buffer kept" $skew]
    }
  }

  # Every other clock buffer: the flip-flops below it, and whether they
  # all lie on one side of the median, early or late by more than the
  # window on average
  set stats [dict create]
  foreach inst [$block getInsts] {
    if {!([is_buffer $inst] || [is_delay $inst]) || $inst eq $phy_buffer} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [below $net] flops macros
    set times {}
    set timed {}
    foreach flop $flops {
      if {[dict exists $arrivals $flop]} {
        lappend times [dict get $arrivals $flop]
        lappend timed $flop
      }
    }
    if {$macros || ![llength $times]} {
      continue
    }
    set middle [mean $times]
    set side none
    if {$middle < $median - $window && [tcl::mathfunc::max {*}$times] < $median} {
      set side early
    } elseif {$middle > $median + $window && [tcl::mathfunc::min {*}$times] > $median} {
      set side late
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set slew [expr {max($slew, [get_property [get_pins "[$load getName]/[[$iterm getMTerm] getName]"] slew_max])}]
      }
    }
    dict set stats [$inst getName] [list $inst $middle $side $slew $timed]
  }

  # The topmost buffer of each late subtree takes the next size up, since
  # that moves every flip-flop below it; above a clock gate the subtree
  # goes on at the gate's own driver. A buffer whose loads slew over the
  # limit and whose flip-flops arrive at or after the median takes the next
  # size up too. The topmost buffer of each early subtree gets a delay
  # element in front of it (delay_subtree), since a smaller driver on these
  # short nets loads its own driver less and came out no later; a delay
  # element of an earlier round whose subtree lies early or late is sized
  # again.
  set changes {}
  set slowed {}
  dict for {name stat} $stats {
    lassign $stat inst middle side slew flops
    set parent_side none
    set current $inst
    while {1} {
      set source [[input $current] getNet]
      if {$source eq "NULL" || [$source getFirstOutput] eq "NULL"} {
        break
      }
      set current [[$source getFirstOutput] getInst]
      if {[dict exists $stats [$current getName]]} {
        set parent_side [lindex [dict get $stats [$current getName]] 2]
        break
      }
      if {[input $current] eq "NULL"} {
        break
      }
    }
    if {$side ne "none" && $parent_side ne $side && ([is_delay $inst] || $side eq "early")} {
      lappend slowed [list $inst $flops $middle]
    } elseif {$side eq "late" && $parent_side ne "late"} {
      lappend changes [list $inst $up [format "flip-flops below at %.3f ns, late" $middle]]
    } elseif {$side ne "early" && $middle >= $median && $slew > $slew_limit} {
      lappend changes [list $inst $up [format "loads slew %.3f ns, flip-flops below at %.3f ns" $slew $middle]]
    }
  }
  foreach change $changes {
    ::rel20_eco::resize {*}$change
  }
  puts "eco: [llength $changes] clock buffers resized by arrival"
  set delayed 0
  foreach subtree $slowed {
    incr delayed [::rel20_eco::delay_subtree {*}$subtree $median [lindex $sorted end]]
  }
  puts "eco: [llength $slowed] early subtrees or delay elements judged, $delayed delay elements added or resized"
}

if {[info commands ::ulta_eco_repair_design] eq ""} {
  rename ::repair_design ::ulta_eco_repair_design
  proc ::repair_design {args} {
    ::rel20_eco::clock_sizes
    ::ulta_eco_repair_design {*}$args
  }
}

source $::env(ULTA_ROOT)/flow/ulta_top/eco.tcl
