# ============================================================================
# flat_report.tcl: flat timing report across ulta_top and partitions
# ============================================================================

# Run from the project's root: sta -no_init -exit scripts/flat_report.tcl
# FLAT_CORNER is slow, typ or fast and FLAT_MODE func or shift, one of each per
# session. FLAT_TOP_NETLIST and FLAT_SITE_NETLIST name the two levels'
# netlists as flat_netlist.tcl writes them, FLAT_TOP_SPEF and FLAT_SITE_SPEF
# other parasitics than the flow's own. A missing file, a path that is not
# found or a report line that does not parse is an error; negative slack
# makes the exit status 1.

set script_name flat_report
source [file join [file dirname [info script]] flat_design.tcl]

sta::set_report_path_digits 3
sta::set_report_path_fields 1 1 0 0 0 0 0 0

puts "flat report of ulta_top, $mode mode, $corner corner ($cell_corner), [llength $sites] partitions"
puts "cells       $cell_lib (revision $cell_revision)"
puts "netlists    $top_netlist, $site_netlist"
puts "parasitics  $top_spef, $site_spef"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

check_parasitics

# ----------------------------------------------------------------------------
# Clock arrival at register clock pins
# ----------------------------------------------------------------------------

# Mean of early and late arrival at each flip-flop, as the port budgets count
# it. The SRAMs and the PHY are left out, since their clock pins are macro
# pins that the tree balances apart.
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist rxphy_x4}
set latencies [::clock_arrival::latencies $macros]
if {![dict exists $latencies clk_core]} {
  error "flat_report: clk_core reaches no register"
}
set arrivals {}
dict for {pin corners} [dict get $latencies clk_core] {
  set level top
  regexp {^(u_site\d)/} [get_full_name $pin] -> level
  dict lappend arrivals $level [expr {[lindex $corners 1] * 1e9}]
}
set mean_arrival {}
puts "clk_core arrival   registers   min (ns)  mean (ns)  max (ns)  skew (ns)"
foreach level [concat top $sites all] {
  set times [expr {$level eq "all" ? [concat {*}[dict values $arrivals]] : [dict get $arrivals $level]}]
  set least [tcl::mathfunc::min {*}$times]
  set most  [tcl::mathfunc::max {*}$times]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set mean_arrival $level $mean
  puts [format "clock  %-10s %9d %10.3f %10.3f %9.3f %10.3f" $level [llength $times] $least $mean $most \
         [expr {$most - $least}]]
}
set phy_clock [get_pins u_phy/clk]
foreach side {min max} {
  set phy_arrival($side) [expr {[get_property $phy_clock arrival_${side}_rise] * 1.0}]
}
puts [format "clock  %-10s %9s %10.3f %10s %9.3f" u_phy/clk pin $phy_arrival(min) "" $phy_arrival(max)]

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

# Worst path of a group at one side, with its report; no path found or an
# unconstrained one is a failure. Returns the path's report text.
proc worst {label side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
              -unique_paths_to_endpoint {*}$args]
  if {![llength $ends]} {
    puts [format "FAIL  %-32s %-5s no path" $label $side]
    incr ::failures
    return ""
  }
  set end [lindex $ends 0]
  foreach candidate $ends {
    if {[get_property $candidate slack] < [get_property $end slack]} {
      set end $candidate
    }
  }
  set slack [get_property $end slack]
  if {$slack eq "INF" || $slack eq "-INF"} {
    puts [format "FAIL  %-32s %-5s unconstrained" $label $side]
    incr ::failures
    return ""
  }
  set status [expr {$slack < 0 ? "FAIL" : "pass"}]
  if {$slack < 0} {
    incr ::failures
  }
  puts [format "%s  %-32s %-5s %8.3f ns  %s -> %s" $status $label $side $slack \
         [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  puts $text
  return [list $slack $text]
}

# Data arrival points of a report as {pin time} pairs. A hierarchical pin
# is listed without a time and takes that of the driver before it.
proc arrival_points {text} {
  set points {}
  set time ""
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      return $points
    }
    if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(} $line -> time pin]} {
      lappend points [list $pin $time]
    } elseif {$time ne "" && [regexp {^\s+(\S+) \(\S+\)$} $line -> pin]} {
      lappend points [list $pin $time]
    }
  }
  error "flat_report: no data arrival time in a path report"
}

# ----------------------------------------------------------------------------
# Whole design and PHY port
# ----------------------------------------------------------------------------

foreach side {max min} {
  worst "design" $side
}

# Release 1.2's metal patch: the worst paths through its new nets, scan
# included in shift mode
set patch_nets [get_nets -quiet {lock_* rev_alt_value_*}]
if {[llength $patch_nets]} {
  puts "metal patch: [llength $patch_nets] nets"
  foreach side {max min} {
    worst "through the metal patch" $side -through $patch_nets
  }
}

# 80 outputs into the u_phy_if capture flops, 20 inputs from its launch flops
set phy_outputs [get_pins {u_phy/rxd* u_phy/rxk* u_phy/rxv* u_phy/rxe*}]
set phy_inputs  [get_pins u_phy/ctl*]
if {[llength $phy_outputs] != 80 || [llength $phy_inputs] != 20} {
  error "flat_report: PHY port has [llength $phy_outputs] outputs and [llength $phy_inputs] inputs"
}
foreach side {max min} {
  worst "PHY outputs to u_phy_if" $side -through $phy_outputs
  worst "u_phy_if to PHY inputs" $side -to $phy_inputs
}

# ----------------------------------------------------------------------------
# Partition boundaries
# ----------------------------------------------------------------------------

set site_inputs  {}
set site_outputs {}
foreach site $sites {
  set site_inputs  [concat $site_inputs [get_pins $site/* -filter "direction == input"]]
  set site_outputs [concat $site_outputs [get_pins $site/* -filter "direction == output"]]
}
foreach side {max min} {
  worst "into any partition" $side -through $site_inputs
  worst "out of any partition" $side -through $site_outputs
}

# ----------------------------------------------------------------------------
# Partition port groups
# ----------------------------------------------------------------------------

# Time outside the partition, counted as its budget counts it, from the mean
# clk_core arrival at that partition's flip-flops to the arrival at its pin
# (inputs), or from the arrival at its pin to the capture requirement
# (outputs). For an output that is period + mean - uncertainty - slack -
# arrival in setup, and slack - (arrival - mean - uncertainty) in hold. In
# shift mode rst_n is asynchronous, and its time outside counts from the
# top's rst_n port, against the top's 4.0 ns share of its bound.
set period [get_property [get_clocks clk_core] period]
set uncertainty {max 0.24 min 0.05}
set groups {
  lane          in  {lane_*}
  timeline      in  {tl_*}
  configuration in  {cfg_*}
  reset         in  {rst_n}
  scan          in  {scan_en scan_mode scan_in*}
  samples       out {smp_*}
  status        out {sts_*}
  scan_out      out {scan_out*}
}
puts "period     $period ns"
puts "group          dir side     slack (ns)  outside (ns)  path"
foreach {group direction patterns} $groups {
  set pins {}
  foreach site $sites {
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet $site/$pattern]]
    }
  }
  if {![llength $pins]} {
    error "flat_report: no pins in port group $group"
  }

  # Held ports carry no path; scan_en and scan_mode are constant in both modes
  set live {}
  set names {}
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend live $pin
      dict set names [get_full_name $pin] 1
    }
  }
  foreach side {max min} {
    # scan_mode bypasses the reset synchronizers in shift, so the partitions'
    # rst_n comes straight from the port, which has no hold check
    if {$mode eq "shift" && $group eq "reset" && $side eq "min"} {
      puts [format "group  %-13s %-3s %-5s %10s  %12s  rst_n port is false path for hold" $group $direction $side - -]
      continue
    }
    if {![llength $live]} {
      puts [format "group  %-13s %-3s %-5s %10s  %12s  all pins held constant" $group $direction $side - -]
      continue
    }
    set result [worst "port group $group" $side -through $live]
    if {$result eq ""} {
      continue
    }
    lassign $result slack text
    set boundary {}
    foreach point [arrival_points $text] {
      if {[dict exists $names [lindex $point 0]]} {
        regexp {^(u_site\d)/} [lindex $point 0] -> site
        set boundary [list $site {*}$point]
      }
    }
    if {![llength $boundary]} {
      error "flat_report: worst $side path of group $group crosses no partition pin"
    }
    lassign $boundary site pin time
    set mean [dict get $mean_arrival $site]
    if {$mode eq "shift" && $group eq "reset"} {
      set outside $time
    } elseif {$direction eq "in"} {
      set outside [expr {$time - $mean}]
    } else {
      if {$side eq "max"} {
        set outside [expr {$period + $mean - [dict get $uncertainty max] - $slack - $time}]
      } else {
        set outside [expr {$slack - ($time - $mean - [dict get $uncertainty min])}]
      }
    }
    puts [format "group  %-13s %-3s %-5s %10.3f  %12.3f  %s" $group $direction $side $slack $outside $pin]
  }
}

if {$failures} {
  puts "flat_report: $mode mode, $corner corner, $failures failed"
  exit 1
}
puts "flat_report: $mode mode, $corner corner pass"
