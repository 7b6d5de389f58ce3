# ============================================================================
# flat_design.tcl: both levels read flat at one corner
# ============================================================================

# Sourced by the flat scripts after they set script_name, which heads their
# error messages. Reads the FLAT_* settings that flat_report.tcl describes.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {path} {
  if {![file exists $path]} {
    error "$::script_name: $path does not exist"
  }
  return $path
}

set corner   [setting FLAT_CORNER slow]
set mode     [setting FLAT_MODE func]
set top_dir  [setting FLAT_TOP build/ulta_top/results/ihp-sg13g2/ulta_top/base]
set site_dir [setting FLAT_SITE build/ulta_site/results/ihp-sg13g2/ulta_site/base]
set sites    {u_site0 u_site1 u_site2 u_site3}
set failures 0

if {$mode ni {func shift}} {
  error "$script_name: FLAT_MODE must be func or shift, not $mode"
}

# ----------------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------------

switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
    set phy_corner  slow_1p08V_125C
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
    set phy_corner  typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set phy_corner  fast_1p32V_m40C
  }
  default {
    error "$script_name: FLAT_CORNER must be slow, typ or fast, not $corner"
  }
}
# The standard cells' Liberty is the kit's own copy by default. The flow and
# sign-off read the flow platform's copy, an earlier revision of the same
# library with smaller pin capacitances: FLAT_CELL_LIB_DIR names that folder
# to time the design with the figures sign-off uses.
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib [need [setting FLAT_CELL_LIB_DIR $kit/sg13g2_stdcell/lib]/sg13g2_stdcell_$cell_corner.lib]
set cell_revision unknown
set lib_in [open $cell_lib]
for {set line_number 0} {$line_number < 40 && [gets $lib_in line] >= 0} {incr line_number} {
  regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)} $line -> cell_revision
}
close $lib_in
if {$cell_revision eq "unknown"} {
  error "$script_name: no revision in the header of $cell_lib"
}
set libs [list \
  $cell_lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib \
  [setting FLAT_PHY_LIB views/rxphy_x4/rxphy_x4_$phy_corner.lib]]
foreach lib $libs {
  read_liberty [need $lib]
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The flow's own netlists leave out the antenna diodes that the parasitics
# name, so each level's netlist must be written from its database
foreach name {FLAT_TOP_NETLIST FLAT_SITE_NETLIST} {
  if {[setting $name ""] eq ""} {
    error "$script_name: $name must name a netlist written by scripts/flat_netlist.tcl"
  }
}
set top_netlist  [need $::env(FLAT_TOP_NETLIST)]
set site_netlist [need $::env(FLAT_SITE_NETLIST)]
read_verilog $top_netlist
read_verilog $site_netlist
link_design ulta_top

set top_spef  [need [setting FLAT_TOP_SPEF $top_dir/6_final.spef]]
set site_spef [need [setting FLAT_SITE_SPEF $site_dir/6_final.spef]]
sta::redirect_string_begin
read_spef $top_spef
foreach site $sites {
  read_spef -path $site $site_spef
}
set spef_messages [sta::redirect_string_end]
puts -nonewline $spef_messages

# The SDC sets propagated clocks once the tree is built
set ::clock_tree_built 1
read_sdc [need constraints/ulta_top_$mode.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics against the netlists
# ----------------------------------------------------------------------------

# Two report lines, each failure counted in ::failures
proc check_parasitics {} {
  # Every pin and net that the parasitics name must be in the netlists
  set strays [regexp -all -line {\.spef line \d+, .* not found\.?$} $::spef_messages]
  set status [expr {$strays ? "FAIL" : "pass"}]
  puts "$status  parasitics name only objects of the netlists ($strays not found)"
  if {$strays} {
    incr ::failures
  }

  # The serial lane nets are analog and carry no wire, since each port lies
  # on its PHY pin
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "$::script_name: no parasitic annotation summary"
  }
  set bare {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name] || [regexp {^rx_[pn]\[} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]} {
      lappend bare $name
    }
  }
  set status [expr {[llength $bare] ? "FAIL" : "pass"}]
  puts "$status  parasitics on every loaded net ($unannotated drivers unannotated, [llength $bare] with loads)"
  if {[llength $bare]} {
    incr ::failures
  }
}
