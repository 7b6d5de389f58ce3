# ============================================================================
# clock_balance.tcl: clk_core arrivals aligned over top and partitions
# ============================================================================

# Arrivals are the mean of early and late at the slow corner, as the port
# budgets and the flat spread check count them
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

namespace eval ::clock_balance {
  variable window          0.10           ;# ns; a leaf this near the target stays put, so the top aims at 0.2 ns
  variable tolerance       0.03           ;# ns; the same for a clock gate, a relay and the PHY
  variable site_tolerance  0.01           ;# ns; the same for a partition, whose own 0.26 ns of spread is the floor
  variable reach           400            ;# um; radius first searched for a new source net
  variable reach_limit     1600           ;# um; widest radius, for a tap buffer, which drives its own wire
  variable phy_reach       300            ;# um; the PHY's buffer stays on a net beside its port flip-flops
  variable largest         64             ;# flip-flops below a net that a leaf may join, since a load slows all below
  variable takes           1              ;# leaves a net may take in the whole step, for the same reason
  variable fanout_limit    8              ;# the kit's max_fanout, which sign-off holds on clock nets too
  variable wire_factor     0.35           ;# ns/mm2; wire and slew cost of joining a net d away, times d squared
  variable relay_distance  500            ;# um; leaves this far from their net's driver share a relay
  variable site_buffer     sg13g2_buf_16  ;# beside each partition pin, so that the partition sees a sharp edge
  variable site_sizes      {sg13g2_buf_8 sg13g2_buf_16}
  variable tap_buffer      sg13g2_buf_8   ;# where a gate, relay or partition joins the tree, driving its wire
  variable tap_sizes       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  variable relay_buffer    sg13g2_buf_8
  variable phy_buffer      sg13g2_buf_8   ;# its routed wire ran 830 um round the congested PHY edge behind a buf_4 (run Q5)
  variable delay_cells     {sg13g2_buf_1 0.13 sg13g2_dlygate4sd1_1 0.24}

  # State
  variable target          0
  variable moves           0
  variable delays          0
  variable relays          0
  variable taken           {}
}

# ----------------------------------------------------------------------------
# Timing and tree
# ----------------------------------------------------------------------------

proc ::clock_balance::refresh {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Rising-edge arrival at a pin, ns
proc ::clock_balance::arrival {name {corner slow}} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $times clk_core $corner]} {
    return ""
  }
  return [expr {[dict get $times clk_core $corner] * 1e9}]
}

# Flip-flop instance to {corner ns}
proc ::clock_balance::flop_times {} {
  set times {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $latencies clk_core] {
    dict for {corner seconds} $corners {
      dict set times [sta::sta_to_db_inst [$pin instance]] $corner [expr {$seconds * 1e9}]
    }
  }
  return $times
}

# Earliest and latest of the top's flip-flops
proc ::clock_balance::span {times {corner slow}} {
  set values {}
  dict for {inst corners} $times {
    lappend values [dict get $corners $corner]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc ::clock_balance::kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return buffer
  }
  if {[string match sg13g2_*lgcp_* $master]} {
    return gate
  }
  if {$master eq "ulta_site"} {
    return partition
  }
  return other
}

proc ::clock_balance::output {inst} {
  foreach name {X GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc ::clock_balance::input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc ::clock_balance::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::clock_balance::location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Net to {domain D driver ITERM loads {kind iterm ...} size N} from the
# clk_core port down. The domain is main, or the clock gate or relay that
# the net lies behind; size counts the flip-flops below.
proc ::clock_balance::tree {} {
  set nets {}
  set order {}
  set pending [list [[[ord::get_db_block] findBTerm clk_core] getNet] main]
  while {[llength $pending]} {
    set pending [lassign $pending net domain]
    if {[dict exists $nets $net]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind $inst]
      lappend loads $kind $iterm
      set out [output $inst]
      if {$kind in {buffer gate} && $out ne "NULL" && [$out getNet] ne "NULL"} {
        set below $domain
        if {$kind eq "gate" || [regexp {^clock_balance_relay_\d+$} [$inst getName]]} {
          set below [$inst getName]
        }
        lappend pending [$out getNet] $below
      }
    }
    dict set nets $net [dict create domain $domain driver [$net getFirstOutput] loads $loads]
    lappend order $net
  }

  foreach net [lreverse $order] {
    set size 0
    foreach {kind iterm} [dict get $nets $net loads] {
      set out [output [$iterm getInst]]
      if {$kind in {buffer gate} && $out ne "NULL" && [dict exists $nets [$out getNet]]} {
        incr size [dict get $nets [$out getNet] size]
      } elseif {$kind eq "other" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr size
      }
    }
    dict set nets $net size $size
  }
  return $nets
}

# Net to the {x y ns} of its driver and loads, where a pin may join it
proc ::clock_balance::taps {nets times} {
  set found {}
  dict for {net info} $nets {
    set driver [dict get $info driver]
    if {$driver eq "NULL"} {
      continue
    }
    set time [arrival [pin_name $driver]]
    if {$time eq ""} {
      continue
    }
    set points [list [concat [location $driver] $time]]
    foreach {kind iterm} [dict get $info loads] {
      set inst [$iterm getInst]
      if {[dict exists $times $inst]} {
        set time [dict get $times $inst slow]
      } elseif {$kind in {buffer gate partition}} {
        set time [arrival [pin_name $iterm]]
      } else {
        continue
      }
      if {$time ne ""} {
        lappend points [concat [location $iterm] $time]
      }
    }
    dict set found $net $points
  }
  return $found
}

# Arrival that a net gives a pin at (x, y): its nearest tap's and the cost
# of the wire from there, with the distance and the tap
proc ::clock_balance::predict {points x y} {
  set best ""
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_point $point
    }
  }
  set length [expr {$best / 1000.0}]
  return [list [expr {[lindex $best_point 2] + $::clock_balance::wire_factor * $length * $length}] $best $best_point]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Pin that moves a group: its driver's input, or that of the first delay
# cell in front of it
proc ::clock_balance::head {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_balance_delay_* [[$driver getInst] getName]]
        || [llength [$net getITerms]] != 2} {
      return $iterm
    }
    set iterm [input [$driver getInst]]
  }
}

proc ::clock_balance::flops_below {nets net times} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach {kind iterm} [dict get $nets $net loads] {
      set inst [$iterm getInst]
      if {[dict exists $times $inst]} {
        lappend found $inst
      } elseif {$kind in {buffer gate} && [dict exists $nets [[output $inst] getNet]]} {
        lappend pending [[output $inst] getNet]
      }
    }
  }
  return $found
}

proc ::clock_balance::middle {insts times} {
  set values {}
  foreach inst $insts {
    lappend values [dict get $times $inst slow]
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# Leaves: a tree buffer whose net carries flip-flops and no tree cell, as
# {pin ITERM domain D flops INSTS}
proc ::clock_balance::leaf_groups {nets times} {
  set groups {}
  dict for {net info} $nets {
    set driver [dict get $info driver]
    if {$driver eq "NULL" || [kind [$driver getInst]] ne "buffer"
        || [string match clock_balance_* [[$driver getInst] getName]]} {
      continue
    }
    set flops {}
    set leaf 1
    foreach {kind iterm} [dict get $info loads] {
      if {$kind in {buffer gate partition}} {
        set leaf 0
      } elseif {[dict exists $times [$iterm getInst]]} {
        lappend flops [$iterm getInst]
      }
    }
    if {$leaf && [llength $flops]} {
      lappend groups [dict create pin [head [input [$driver getInst]]] domain [dict get $info domain] \
                        flops $flops]
    }
  }
  return $groups
}

# Stray flip-flops, which the tree builder hung on a trunk net a leaf stage
# early, as {pin ITERM domain D flops {INST}}
proc ::clock_balance::stray_groups {nets times} {
  set groups {}
  dict for {net info} $nets {
    set trunk 0
    set flops {}
    foreach {kind iterm} [dict get $info loads] {
      if {$kind in {buffer gate}} {
        set trunk 1
      } elseif {[dict exists $times [$iterm getInst]]} {
        lappend flops $iterm
      }
    }
    if {!$trunk} {
      continue
    }
    foreach iterm $flops {
      lappend groups [dict create pin $iterm domain [dict get $info domain] flops [list [$iterm getInst]]]
    }
  }
  return $groups
}

# Nets of a domain that a pin may join: trunk nets, leaf nets too when
# asked, with no more than the largest number of flip-flops below
proc ::clock_balance::sources {nets domain {leaves 0} {largest 1000000}} {
  set found {}
  dict for {net info} $nets {
    set driver [dict get $info driver]
    if {[dict get $info domain] ne $domain || $driver eq "NULL" || [dict get $info size] > $largest
        || [string match clock_balance_* [[$driver getInst] getName]]} {
      continue
    }
    set trunk 0
    foreach {kind iterm} [dict get $info loads] {
      if {$kind in {buffer gate}} {
        set trunk 1
      }
    }
    if {$trunk || $leaves} {
      lappend found $net
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc ::clock_balance::new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setSourceType TIMING
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A cell in front of a pin, driving the pin alone
proc ::clock_balance::insert_before {iterm master name} {
  lassign [location $iterm] x y
  set net [odb::dbNet_create [ord::get_db_block] "${name}_clk"]
  $net setSigType CLOCK
  set inst [new_cell $master $name $x $y]
  [input $inst] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [output $inst] connect $net
  return $inst
}

# Moves a group's pin to the source net that brings its flip-flops nearest
# to the target, then gives a group still early a delay cell where cells
# are allowed; returns the error left, as predicted. A group with a tap
# buffer, {pin ITERM tap INST end ITERM}, takes the buffer along to the
# net's nearest point: the net sees one short stub, and the buffer drives
# the wire to the end.
proc ::clock_balance::align {group error tolerance candidates taps allow_cells reach reach_limit} {
  variable delay_cells
  variable wire_factor
  if {abs($error) <= $tolerance} {
    return $error
  }
  set pin [dict get $group pin]
  set current [$pin getNet]
  set now [arrival [pin_name $pin]]
  lassign [location $pin] x y
  set tapped [dict exists $group tap]
  if {$tapped} {
    lassign [location [dict get $group end]] x y
    lassign [location $pin] pin_x pin_y
    set length [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / 1000.0}]
    set now [expr {$now + $wire_factor * $length * $length}]
  } elseif {[dict exists $taps $current]} {
    # A leaf already hung far out may look as far for another net
    set others {}
    foreach point [dict get $taps $current] {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > 1} {
        lappend others $point
      }
    }
    if {[llength $others]} {
      set reach [expr {max($reach, [lindex [predict $others $x $y] 1] + $reach / 4)}]
    }
  }

  set best ""
  set best_error $error
  for {set radius $reach} {$best eq "" && $radius <= max($reach, $reach_limit)} {set radius [expr {$radius * 2}]} {
    foreach net $candidates {
      if {$net eq $current || ![dict exists $taps $net]
          || [llength [$net getITerms]] > $::clock_balance::fanout_limit
          || (!$tapped && [dict exists $::clock_balance::taken $net]
              && [dict get $::clock_balance::taken $net] >= $::clock_balance::takes)} {
        continue
      }
      lassign [predict [dict get $taps $net] $x $y] time distance point
      if {$distance > $radius} {
        continue
      }
      set shifted [expr {$error + $time - $now}]
      if {abs($shifted) < abs($best_error) - $tolerance / 2} {
        set best $net
        set best_error $shifted
        set best_point $point
      }
    }
  }

  if {$best ne ""} {
    puts [format "clock_balance: move %s %+.3f to %+.3f ns, %s to %s" [pin_name $pin] $error $best_error \
            [$current getName] [$best getName]]
    $pin disconnect
    $pin connect $best
    incr ::clock_balance::moves
    dict incr ::clock_balance::taken $best
    set error $best_error
    set inst [$pin getInst]
    while {$tapped} {
      $inst setLocation [ord::microns_to_dbu [lindex $best_point 0]] [ord::microns_to_dbu [lindex $best_point 1]]
      $inst setPlacementStatus PLACED
      if {$inst eq [dict get $group tap]} {
        break
      }
      foreach iterm [[[output $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set inst [$iterm getInst]
        }
      }
    }
  }

  if {$allow_cells && $error < -$tolerance} {
    set choice ""
    foreach {master delay} $delay_cells {
      if {$choice eq "" || abs($error + $delay) < abs($error + [dict get $delay_cells $choice])} {
        set choice $master
      }
    }
    set delay [dict get $delay_cells $choice]
    if {abs($error + $delay) < abs($error)} {
      puts [format "clock_balance: delay %s %+.3f ns by %s" [pin_name $pin] $error $choice]
      insert_before $pin $choice "clock_balance_delay_$::clock_balance::delays"
      incr ::clock_balance::delays
      set error [expr {$error + $delay}]
    }
  }
  return $error
}

# Tree buffers left without a load, up the tree
proc ::clock_balance::prune {} {
  set removed 0
  while {1} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      set out [output $inst]
      if {[kind $inst] ne "buffer" || $out eq "NULL" || [$out getNet] eq "NULL"
          || [[$out getNet] getSigType] ne "CLOCK" || [llength [[$out getNet] getBTerms]]} {
        continue
      }
      set loads 0
      foreach iterm [[$out getNet] getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {!$loads} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} {
      return $removed
    }
    foreach inst $idle {
      set net [[output $inst] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# Target of the top's flip-flops: the middle of the window that holds most
# of the free leaves' flip-flops, which leaves fewest to move
proc ::clock_balance::set_target {} {
  variable window
  refresh
  set times [flop_times]
  set middles {}
  foreach group [leaf_groups [tree] $times] {
    if {[dict get $group domain] eq "main"} {
      lappend middles [list [middle [dict get $group flops] $times] [llength [dict get $group flops]]]
    }
  }
  set middles [lsort -real -index 0 $middles]
  set most 0
  set first 0
  foreach entry $middles {
    set count 0
    foreach other [lrange $middles $first end] {
      if {[lindex $other 0] > [lindex $entry 0] + 2 * $window} {
        break
      }
      incr count [lindex $other 1]
    }
    if {$count > $most} {
      set most $count
      set ::clock_balance::target [expr {[lindex $entry 0] + $window}]
    }
    incr first
  }
  puts [format "clock_balance: target %.3f ns, %d of the top's flip-flops within %.2f ns of it" \
    $::clock_balance::target $most $window]
}

# One round over the chosen kinds of group, in this order: clock gates,
# relays and partitions, which carry whole subtrees, then leaves and stray
# flip-flops, then the PHY
proc ::clock_balance::round {kinds allow_cells} {
  variable reach
  variable reach_limit
  variable tolerance
  variable window
  variable largest
  variable target
  refresh
  set times  [flop_times]
  set nets   [tree]
  set taps   [taps $nets $times]
  set trunk  [sources $nets main]
  set errors {}

  # Gates and relays, each behind its tap buffer
  dict for {net info} $nets {
    set driver [dict get $info driver]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {!("gates" in $kinds && [kind $inst] eq "gate")
        && !("relays" in $kinds && [regexp {^clock_balance_relay_\d+$} [$inst getName]])} {
      continue
    }
    set tap [[[[input $inst] getNet] getFirstOutput] getInst]
    set error [expr {[middle [flops_below $nets $net $times] $times] - $target}]
    set group [dict create pin [head [input $tap]] tap $tap end [input $inst]]
    lappend errors [align $group $error $tolerance $trunk $taps $allow_cells $reach $reach_limit]
  }

  # A partition's flip-flops lie between pin + min and pin + max insertion
  # delay, a window centred on the top's flip-flops as they stand
  if {"partitions" in $kinds} {
    set centre [expr {([tcl::mathop::+ {*}[span $times]]) / 2}]
    lassign [dict get $::clock_balance::insertion slow] early late
    foreach inst $::clock_balance::partitions {
      set buffer [[ord::get_db_block] findInst "clock_balance_[$inst getName]"]
      set tap [[ord::get_db_block] findInst "clock_balance_[$inst getName]_tap"]
      set error [expr {[arrival [$inst getName]/clk_core] + ($early + $late) / 2 - $centre}]
      set group [dict create pin [head [input $tap]] tap $tap end [input $buffer]]
      lappend errors [align $group $error $::clock_balance::site_tolerance $trunk $taps $allow_cells \
                        $reach $reach_limit]
    }
  }

  # Leaves behind a gate or relay go to the middle of their fellows, which
  # the gate or relay takes to the target; a leaf joins only a small net
  # nearby
  if {"leaves" in $kinds} {
    set groups [leaf_groups $nets $times]
    set middles {}
    foreach group $groups {
      dict lappend middles [dict get $group domain] [middle [dict get $group flops] $times]
    }
    dict for {domain values} $middles {
      set values [lsort -real $values]
      dict set middles $domain [lindex $values [expr {[llength $values] / 2}]]
    }
    dict set middles main $target
    set ranked {}
    foreach group $groups {
      set error [expr {[middle [dict get $group flops] $times] - [dict get $middles [dict get $group domain]]}]
      lappend ranked [list [expr {abs($error)}] $error $group]
    }
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lassign $entry - error group
      lappend errors [align $group $error $window [sources $nets [dict get $group domain] 0 $largest] $taps \
                        $allow_cells $reach $reach]
    }

    # Stray flip-flops onto leaf nets
    foreach group [stray_groups $nets $times] {
      set domain [dict get $group domain]
      set goal [expr {[dict exists $middles $domain] ? [dict get $middles $domain] : $target}]
      set error [expr {[middle [dict get $group flops] $times] - $goal}]
      lappend errors [align $group $error $window [sources $nets $domain 1 $largest] $taps 0 $reach $reach]
    }
  }

  # The PHY clock pin, level with the mean of its port flip-flops
  if {"phy" in $kinds} {
    set phy_times {}
    dict for {inst corners} $times {
      if {[string match u_phy_if.* [$inst getName]]} {
        lappend phy_times [dict get $corners slow]
      }
    }
    set error [expr {[arrival u_phy/clk] - [tcl::mathop::+ {*}$phy_times] / [llength $phy_times]}]
    set group [dict create pin [head [input [[ord::get_db_block] findInst clock_balance_u_phy]]]]
    lappend errors [align $group $error $tolerance [sources $nets main 0 $largest] $taps $allow_cells \
                      $::clock_balance::phy_reach $::clock_balance::phy_reach]
  }

  set worst 0
  foreach error $errors {
    set worst [expr {max($worst, abs($error))}]
  }
  puts [format "clock_balance: round of %s at %.3f to %.3f ns, %d moves so far, %.3f ns the worst left" \
    [join $kinds ", "] {*}[span $times] $::clock_balance::moves $worst]
  if {$allow_cells} {
    global_connect
    detailed_placement
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The top's flip-flops, each partition's window by its view, and the PHY
proc ::clock_balance::report {label} {
  variable insertion
  refresh
  set times [flop_times]
  foreach corner {slow fast} {
    lassign [span $times $corner] top_least top_most
    set least $top_least
    set most  $top_most
    foreach inst $::clock_balance::partitions {
      set pin [arrival [$inst getName]/clk_core $corner]
      lassign [dict get $insertion $corner] early late
      set least [expr {min($least, $pin + $early)}]
      set most  [expr {max($most, $pin + $late)}]
    }
    puts [format "clock_balance: %-6s %s top flip-flops %.3f to %.3f ns (%.3f), with partitions %.3f to %.3f ns\
      (%.3f)" $label $corner $top_least $top_most [expr {$top_most - $top_least}] $least $most [expr {$most - $least}]]
  }
  foreach inst $::clock_balance::partitions {
    set pin [arrival [$inst getName]/clk_core]
    lassign [dict get $insertion slow] early late
    puts [format "clock_balance: %-6s slow %s clk_core %.3f ns, flip-flops %.3f to %.3f ns" $label \
      [$inst getName] $pin [expr {$pin + $early}] [expr {$pin + $late}]]
  }
  foreach corner {slow fast} {
    set phy_times {}
    dict for {inst corners} $times {
      if {[string match u_phy_if.* [$inst getName]]} {
        lappend phy_times [dict get $corners $corner]
      }
    }
    set phy_mean [expr {[tcl::mathop::+ {*}$phy_times] / [llength $phy_times]}]
    set phy [arrival u_phy/clk $corner]
    puts [format "clock_balance: %-6s %s u_phy/clk %.3f ns, port flip-flops %.3f ns on average, skew %+.3f ns" \
      $label $corner $phy $phy_mean [expr {$phy - $phy_mean}]]
  }
}

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# Min and max clock tree path on clk_core, slow and fast
set ::clock_balance::insertion {}
foreach {corner variable} {slow SLOW_LIB_FILES fast FAST_LIB_FILES} {
  set view [lsearch -inline -glob $::env($variable) */ulta_site_*.lib]
  if {$view eq ""} {
    error "clock_balance: no partition view in $variable"
  }
  set channel [open $view]
  set liberty [read $channel]
  close $channel
  set clock_pin [string first {pin("clk_core")} $liberty]
  set window {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $liberty $clock_pin]
    if {$clock_pin < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.eE+-]+)"\)} $liberty -> value]} {
      error "clock_balance: no $type on clk_core in $view"
    }
    lappend window $value
  }
  dict set ::clock_balance::insertion $corner $window
}

set ::clock_balance::partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[::clock_balance::kind $inst] eq "partition"} {
    lappend ::clock_balance::partitions $inst
  }
}

::clock_balance::report before

# ----------------------------------------------------------------------------
# Buffers of partitions, PHY and gates
# ----------------------------------------------------------------------------

# The tree builder hangs each partition pin on a leaf like a flip-flop. A
# slow edge at the pin stretches the partition's own insertion delay past
# its view's figure, by up to 0.2 ns on release 2.0's first tree, so each
# pin gets a buffer beside it. A tap buffer drives the wire to it from
# wherever it joins the tree, and so to each clock gate: hung on the trunk
# without one, those wires slowed every leaf by 0.27 ns.
foreach inst $::clock_balance::partitions {
  set buffer [::clock_balance::insert_before [$inst findITerm clk_core] $::clock_balance::site_buffer \
                "clock_balance_[$inst getName]"]
  ::clock_balance::insert_before [::clock_balance::input $buffer] $::clock_balance::tap_buffer \
    "clock_balance_[$inst getName]_tap"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[::clock_balance::kind $inst] eq "gate"} {
    ::clock_balance::insert_before [::clock_balance::input $inst] $::clock_balance::tap_buffer \
      "clock_balance_[$inst getName]_tap"
  }
}

# The PHY's clock pin loads a leaf as six flip-flops do, and slowed the
# flip-flops beside it by 0.06 ns, so it gets a leaf buffer of its own
::clock_balance::insert_before [[[ord::get_db_block] findInst u_phy] findITerm clk] $::clock_balance::phy_buffer \
  clock_balance_u_phy
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Relays
# ----------------------------------------------------------------------------

# Where the partitions keep the tree's taps away, at the ends of the
# corridor and the channel, the tree builder hangs leaves up to 900 um from
# their net's driver. The far leaves of a net share a relay buffer, with a
# tap buffer of its own like a gate's.
::clock_balance::refresh
set times [::clock_balance::flop_times]
set far {}
foreach group [::clock_balance::leaf_groups [::clock_balance::tree] $times] {
  set pin [dict get $group pin]
  lassign [::clock_balance::location $pin] x y
  lassign [::clock_balance::location [[$pin getNet] getFirstOutput]] driver_x driver_y
  if {[dict get $group domain] eq "main"
      && abs($driver_x - $x) + abs($driver_y - $y) > $::clock_balance::relay_distance} {
    dict lappend far [$pin getNet] $pin
  }
}
dict for {net pins} $far {
  if {[llength $pins] < 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [::clock_balance::location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name "clock_balance_relay_$::clock_balance::relays"
  incr ::clock_balance::relays
  set relay_net [odb::dbNet_create [ord::get_db_block] "${name}_clk"]
  $relay_net setSigType CLOCK
  set relay [::clock_balance::new_cell $::clock_balance::relay_buffer $name \
               [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  [::clock_balance::input $relay] connect $net
  [::clock_balance::output $relay] connect $relay_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $relay_net
  }
  ::clock_balance::insert_before [::clock_balance::input $relay] $::clock_balance::tap_buffer "${name}_tap"
  puts "clock_balance: [llength $pins] leaves of [$net getName] behind $name"
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The gates first, since the tree builder hangs each at a leaf of the main
# tree, its whole gated tree late; the target follows them. Delay cells
# come last, for what no move could reach.
::clock_balance::set_target
::clock_balance::round gates 0
::clock_balance::set_target
::clock_balance::round {gates relays partitions} 0
::clock_balance::set_target
foreach allow_cells {0 0 0 1 1} {
  ::clock_balance::round {gates relays partitions leaves} $allow_cells
}
foreach allow_cells {1 0 0} {
  ::clock_balance::round {partitions phy} $allow_cells
}

# The nets move a partition in steps of some 30 ps; the sizes of its two
# buffers give the finer steps. Every pair is timed, and each partition
# keeps the one that centres it best.
::clock_balance::refresh
set centre [expr {[tcl::mathop::+ {*}[::clock_balance::span [::clock_balance::flop_times]]] / 2}]
lassign [dict get $::clock_balance::insertion slow] early late
set block [ord::get_db_block]
set choices {}
foreach tap_master $::clock_balance::tap_sizes {
  foreach site_master $::clock_balance::site_sizes {
    foreach inst $::clock_balance::partitions {
      [$block findInst "clock_balance_[$inst getName]_tap"] swapMaster [[ord::get_db] findMaster $tap_master]
      [$block findInst "clock_balance_[$inst getName]"] swapMaster [[ord::get_db] findMaster $site_master]
    }
    ::clock_balance::refresh
    foreach inst $::clock_balance::partitions {
      set error [expr {[::clock_balance::arrival [$inst getName]/clk_core] + ($early + $late) / 2 - $centre}]
      if {![dict exists $choices $inst] || abs($error) < abs([lindex [dict get $choices $inst] 0])} {
        dict set choices $inst [list $error $tap_master $site_master]
      }
    }
  }
}
dict for {inst choice} $choices {
  lassign $choice error tap_master site_master
  [$block findInst "clock_balance_[$inst getName]_tap"] swapMaster [[ord::get_db] findMaster $tap_master]
  [$block findInst "clock_balance_[$inst getName]"] swapMaster [[ord::get_db] findMaster $site_master]
  puts [format "clock_balance: %s by %s and %s, %+.3f ns off centre" [$inst getName] $tap_master $site_master $error]
}

set removed [::clock_balance::prune]
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

::clock_balance::report after
set added {}
foreach inst [$block getInsts] {
  if {[string match clock_balance_* [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
puts "clock_balance: $::clock_balance::moves pins moved, cells added: $added, idle tree buffers removed: $removed"
