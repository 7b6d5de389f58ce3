# ============================================================================
# clock_spread.tcl: flat clk_core arrival spread over both levels
# ============================================================================

# Run from the project's root: sta -no_init -exit scripts/clock_spread.tcl
# The design is read as flat_report.tcl reads it, at the slow corner in
# functional mode, and FLAT_TOP_SPEF and FLAT_SITE_SPEF must name sign-off's
# extraction of each level. CLOCK_SPREAD_LIMIT and CLOCK_SPREAD_PHY_LIMIT
# (ns) replace the specification's limits. A failed check makes the exit
# status 1.

set script_name clock_spread
foreach name {FLAT_TOP_SPEF FLAT_SITE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_spread: $name must name sign-off's slow corner SPEF of its level"
  }
}
foreach {name value} {FLAT_CORNER slow FLAT_MODE func} {
  if {[info exists ::env($name)] && $::env($name) ni [list "" $value]} {
    error "clock_spread: $name is $::env($name), and the spread is judged at $value alone"
  }
  set ::env($name) $value
}
source [file join [file dirname [info script]] flat_design.tcl]

set limit     [setting CLOCK_SPREAD_LIMIT 0.35]
set phy_limit [setting CLOCK_SPREAD_PHY_LIMIT 0.10]

puts "clock spread of ulta_top, $mode mode, $corner corner ($cell_corner), [llength $sites] partitions"
puts "cells       $cell_lib (revision $cell_revision)"
puts "netlists    $top_netlist, $site_netlist"
puts "parasitics  $top_spef, $site_spef"

check_parasitics

# ----------------------------------------------------------------------------
# Arrival at every flip-flop
# ----------------------------------------------------------------------------

# Mean of early and late arrival at each flip-flop, as the port budgets and
# flat_report.tcl count it. SRAM and PHY clock pins are macro pins and no
# flip-flops.
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist rxphy_x4}
set latencies [::clock_arrival::latencies $macros]
if {![dict exists $latencies clk_core]} {
  error "clock_spread: clk_core reaches no flip-flop"
}
set arrivals {}
set phy_flops {}
dict for {pin corners} [dict get $latencies clk_core] {
  set name  [get_full_name $pin]
  set time  [expr {[lindex $corners 1] * 1e9}]
  set level top
  regexp {^(u_site\d)/} $name -> level
  dict lappend arrivals $level $time
  if {[string match u_phy_if.* $name]} {
    lappend phy_flops $time
  }
}

# A flip-flop that no clock reaches would drop out of the spread unseen.
# One whose clock pin is tied, as on an unused spare, is only counted.
set clocked {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set clocked $pin 1
  }
}
set registers 0
set tied      0
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros
      || [::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} {
    continue
  }
  incr registers
  if {[dict exists $clocked $pin]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
  } else {
    incr unclocked
  }
}
set status [expr {$unclocked ? "FAIL" : "pass"}]
puts "$status  every flip-flop clocked ($registers flip-flops, $tied with a tied clock pin, $unclocked without a clock)"
if {$unclocked} {
  incr failures
}

puts "clk_core arrival   flip-flops   min (ns)  mean (ns)  max (ns)  spread (ns)"
foreach level [concat top $sites all] {
  if {$level eq "all"} {
    set times [concat {*}[dict values $arrivals]]
  } elseif {[dict exists $arrivals $level]} {
    set times [dict get $arrivals $level]
  } else {
    puts [format "FAIL  clk_core reaches no flip-flop of %s" $level]
    incr failures
    continue
  }
  set least [tcl::mathfunc::min {*}$times]
  set most  [tcl::mathfunc::max {*}$times]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock  %-10s %10d %10.3f %10.3f %9.3f %12.3f" $level [llength $times] $least $mean $most \
         [expr {$most - $least}]]
}
set spread [expr {$most - $least}]
set status [expr {$spread > $limit ? "FAIL" : "pass"}]
puts [format "%s  clk_core spread over all flip-flops %.3f ns, limit %.3f ns" $status $spread $limit]
if {$spread > $limit} {
  incr failures
}

# ----------------------------------------------------------------------------
# Receive PHY clock pin
# ----------------------------------------------------------------------------

# Against the mean of its port flip-flops, as the port budgets count it
if {![llength $phy_flops]} {
  error "clock_spread: clk_core reaches no u_phy_if flip-flop"
}
set phy_pin [get_pins u_phy/clk]
set phy_arrival [::clock_arrival::at_vertex [lindex [$phy_pin vertices] 0] rise]
if {![dict exists $phy_arrival clk_core]} {
  error "clock_spread: clk_core does not reach u_phy/clk"
}
set phy_time [expr {[lindex [dict get $phy_arrival clk_core] 1] * 1e9}]
set phy_mean [expr {[tcl::mathop::+ {*}$phy_flops] / [llength $phy_flops]}]
set phy_skew [expr {$phy_time - $phy_mean}]
puts [format "clock  %-10s %10s %10.3f" u_phy/clk pin $phy_time]
puts [format "clock  %-10s %10d %10.3f %10.3f %9.3f %12.3f" u_phy_if [llength $phy_flops] \
       [tcl::mathfunc::min {*}$phy_flops] $phy_mean [tcl::mathfunc::max {*}$phy_flops] \
       [expr {[tcl::mathfunc::max {*}$phy_flops] - [tcl::mathfunc::min {*}$phy_flops]}]]
set status [expr {abs($phy_skew) > $phy_limit ? "FAIL" : "pass"}]
puts [format "%s  u_phy/clk against its port flip-flops %+.3f ns, limit %.3f ns" $status $phy_skew $phy_limit]
if {abs($phy_skew) > $phy_limit} {
  incr failures
}

if {$failures} {
  puts "clock_spread: $failures failed"
  exit 1
}
puts "clock_spread: pass"
