# ============================================================================
# handoff_antenna.tcl: partition LEF inputs carry their gate area
# ============================================================================

foreach path [list $::env(TECH_LEF) $::env(HANDOFF_LEF)] {
  if {![file exists $path]} {
    error "handoff_antenna: $path is missing"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster ulta_site]
if {$master eq "NULL"} {
  error "handoff_antenna: $::env(HANDOFF_LEF) holds no ulta_site"
}

set inputs 0
set missing {}
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr inputs
  if {![$mterm hasDefaultAntennaModel]} {
    lappend missing [$mterm getName]
  }
}
if {$inputs == 0} {
  error "handoff_antenna: ulta_site has no input pin"
}
if {[llength $missing] > 0} {
  puts "HANDOFF ANTENNA FAIL: [llength $missing] of $inputs ulta_site inputs have no ANTENNAGATEAREA: [join $missing { }]"
  exit 1
}
puts "HANDOFF ANTENNA PASS: every one of $inputs ulta_site inputs has ANTENNAGATEAREA"
