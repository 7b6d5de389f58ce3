# ============================================================================
# handoff_timing.tcl: port slack of one hand-off level, flat or by Liberty
# ============================================================================

# Both views get the same bare constraints, so that only the view differs
set handoff $::env(HANDOFF)
set block   $::env(HANDOFF_BLOCK)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set view    $::env(HANDOFF_VIEW)

proc need {path} {
  if {![file exists $path]} {
    error "handoff_timing: $path is missing"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$view eq "flat"} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty [need $lib]
  }
  read_verilog [need $handoff/$block/$block.v]
  link_design $block
  read_spef [need $handoff/$block/${block}_$corner.spef]
} elseif {$view eq "model"} {
  set library [expr {$mode eq "shift" ? "${block}_shift_$corner" : "${block}_$corner"}]
  read_liberty [need $handoff/$block/$library.lib]
  read_verilog [need $::env(HANDOFF_WRAPPER)]
  link_design ${block}_wrapper
} else {
  error "handoff_timing: unknown view $view"
}

# ----------------------------------------------------------------------------
# Clocks and mode
# ----------------------------------------------------------------------------

# Periods and test pins as each level's SDC of the mode sets them
switch $mode {
  func {
    set core_period 8.138
    set axi_period  16.276
    set test_value  0
  }
  shift {
    set core_period 40.0
    set axi_period  40.0
    set test_value  1
  }
  default {
    error "handoff_timing: unknown mode $mode"
  }
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
if {$block eq "ulta_top"} {
  create_clock -name clk_axi -period $axi_period [get_ports clk_axi]
  set_clock_groups -asynchronous -group clk_core -group clk_axi
}
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
set_load 0.01 [all_outputs]

# The top holds both test pins in either mode and has no hold check on the
# resets. The partition's functional view is written as its flow sees it,
# with scan_en free and its setup left to shift mode. In shift mode the
# partition's rst_n bypasses its synchronizer and has no hold check, as in
# its shift constraints.
if {$block eq "ulta_top"} {
  set_case_analysis $test_value [get_ports {scan_en scan_mode}]
  set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis $test_value [get_ports {scan_en scan_mode}]
  set_false_path -hold -from [get_ports rst_n]
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain <= 11} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Name, direction, clock and ports
if {$block eq "ulta_top"} {
  set groups [list \
    [list sample_bus_out out clk_core {sb_data* sb_valid sb_ant sb_frame}] \
    [list axi_in         in  clk_axi  {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                                        s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}] \
    [list axi_out        out clk_axi  {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                                        s_axi_rdata* s_axi_rresp* s_axi_rvalid}] \
    [list scan_in_core   in  clk_core $core_scan_in] \
    [list scan_in_axi    in  clk_axi  {scan_in[12]}] \
    [list scan_out_core  out clk_core $core_scan_out] \
    [list scan_out_axi   out clk_axi  {scan_out[12]}] \
    [list scan_en        in  clk_core scan_en] \
    [list scan_mode      in  clk_core scan_mode] \
    [list rst_n          in  clk_core rst_n] \
    [list s_axi_aresetn  in  clk_axi  s_axi_aresetn]]
} elseif {$block eq "ulta_site"} {
  set groups [list \
    [list lane_in        in  clk_core {lane_*}] \
    [list timeline_in    in  clk_core {tl_*}] \
    [list config_in      in  clk_core {cfg_*}] \
    [list sample_out     out clk_core {smp_*}] \
    [list status_out     out clk_core {sts_*}] \
    [list scan_in        in  clk_core {scan_in*}] \
    [list scan_out       out clk_core {scan_out*}] \
    [list scan_en        in  clk_core scan_en] \
    [list scan_mode      in  clk_core scan_mode] \
    [list rst_n          in  clk_core rst_n]]
} else {
  error "handoff_timing: unknown block $block"
}

# Every port but the clocks and the PHY's analog serial pins is in a group
set grouped {}
foreach group $groups {
  lassign $group name direction clock patterns
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "handoff_timing: no port in group $name"
  }
  if {$direction eq "in"} {
    set_input_delay -clock $clock 0 $ports
  } else {
    set_output_delay -clock $clock 0 $ports
  }
  foreach port $ports {
    lappend grouped [get_full_name $port]
  }
}
set left {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $grouped && ![regexp {^(clk_core|clk_axi|rx_[pn]\[\d+\]|VDD|VDDA|VSS)$} $name]} {
    lappend left $name
  }
}
if {[llength $left] > 0} {
  error "handoff_timing: ports in no group: [join $left { }]"
}

# ----------------------------------------------------------------------------
# Slack by port group
# ----------------------------------------------------------------------------

# A check with no path is written as "none": the compare requires the
# other view to have none as well. find_timing_paths gives the worst path
# of each path group, in no order of slack. In shift mode the top's rst_n
# has paths in two groups (recovery checks under asynchronous, the
# partitions' rst_n under clk_core), so the least slack of all is kept.
set out [open $::env(HANDOFF_OUT) w]
foreach group $groups {
  lassign $group name direction clock patterns
  set ports [get_ports $patterns]
  foreach delay {max min} {
    if {$direction eq "out"} {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts $out "$name $delay none"
      puts "handoff_timing: $view $mode $corner $name $delay none"
      continue
    }
    set slack ""
    foreach path $paths {
      set path_slack [get_property $path slack]
      if {![string is double -strict $path_slack]} {
        error "handoff_timing: unread slack '$path_slack' for group $name"
      }
      if {$slack eq "" || $path_slack < $slack} {
        set slack $path_slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    puts $out [format "%s %s %.4f" $name $delay $slack]
    puts [format "handoff_timing: %s %s %s %s %s %.4f ns at %s, %d path groups" $view $mode $corner $name $delay \
      $slack $endpoint [llength $paths]]
  }
}
close $out
