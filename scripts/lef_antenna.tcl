# ============================================================================
# lef_antenna.tcl: partition pin antenna figures added to its LEF
# ============================================================================

foreach name {ANTENNA_ODB ANTENNA_LEF_IN ANTENNA_LEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "lef_antenna: $name is not set"
  }
}
foreach name {ANTENNA_ODB ANTENNA_LEF_IN} {
  if {![file exists $::env($name)]} {
    error "lef_antenna: $::env($name) is missing"
  }
}
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell antenna models
# ----------------------------------------------------------------------------

# The Tcl binding cannot return a pin's antenna entries, so each library
# is written out as LEF and its ANTENNAGATEAREA and ANTENNADIFFAREA read
# back. A pin with entries on several layers counts with its largest, to
# avoid counting one gate once for each layer.
close [file tempfile cell_lef lef_antenna_cells.lef]
set gate_area [dict create]
set diff_area [dict create]
foreach lib [[ord::get_db] getLibs] {
  odb::write_lef $lib $cell_lef
  set handle [open $cell_lef]
  set macro ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> oxide] && $oxide ne "OXIDE1"} {
      error "lef_antenna: $macro $pin has an $oxide antenna model, which is not counted"
    } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
      if {![string is double -strict $value]} {
        error "lef_antenna: unread line '$line' in $macro $pin"
      }
      set table [expr {$kind eq "GATE" ? "gate_area" : "diff_area"}]
      set key [list $macro $pin]
      if {![dict exists [set $table] $key] || $value > [dict get [set $table] $key]} {
        dict set $table $key $value
      }
    }
  }
  close $handle
}
file delete $cell_lef
if {[dict size $gate_area] == 0 || [dict size $diff_area] == 0} {
  error "lef_antenna: the database's cells carry no antenna figures"
}

# ----------------------------------------------------------------------------
# Figures by partition pin
# ----------------------------------------------------------------------------

set figures [dict create]
set supplies {}
set unloaded {}
set failures {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
    continue
  }
  set name [$bterm getName]
  set direction [$bterm getIoType]
  set gate 0.0
  set diff 0.0
  set cells 0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      incr cells
      if {[dict exists $gate_area $key]} {
        set gate [expr {$gate + [dict get $gate_area $key]}]
      }
      if {[dict exists $diff_area $key]} {
        set diff [expr {$diff + [dict get $diff_area $key]}]
      }
    }
  }
  if {$direction eq "INPUT" && $cells == 0} {
    lappend unloaded $name
  } elseif {$direction eq "INPUT" && $gate == 0.0} {
    lappend failures "$name reaches $cells cell pins and no gate area"
  } elseif {$direction eq "OUTPUT" && $diff == 0.0} {
    lappend failures "$name has no driver diffusion"
  } elseif {$direction ni {INPUT OUTPUT}} {
    lappend failures "$name is $direction"
  }
  dict set figures $name [dict create direction $direction gate $gate diff $diff]
}
if {[llength $failures] > 0} {
  error "lef_antenna: [join $failures {, }]"
}

# ----------------------------------------------------------------------------
# LEF with the figures in each signal PIN
# ----------------------------------------------------------------------------

# Inputs always carry ANTENNAGATEAREA, at 0 for an input that reaches no
# cell, so that the top's check knows the pin was counted.
set handle [open $::env(ANTENNA_LEF_IN)]
set lines [split [read $handle] \n]
close $handle
set out {}
set pin ""
set written [dict create]
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    if {$pin in $supplies} {
      set pin ""
    } elseif {![dict exists $figures $pin]} {
      error "lef_antenna: pin $pin of $::env(ANTENNA_LEF_IN) is not in the database"
    }
  } elseif {$pin ne "" && [regexp {^\s*ANTENNA} $line]} {
    error "lef_antenna: $::env(ANTENNA_LEF_IN) already gives antenna figures on $pin"
  } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
    if {[dict exists $written $pin]} {
      error "lef_antenna: pin $pin twice in $::env(ANTENNA_LEF_IN)"
    }
    set figure [dict get $figures $pin]
    if {[dict get $figure direction] eq "INPUT" || [dict get $figure gate] > 0} {
      lappend out [format "    ANTENNAGATEAREA %.4f ;" [dict get $figure gate]]
    }
    if {[dict get $figure diff] > 0} {
      lappend out [format "    ANTENNADIFFAREA %.4f ;" [dict get $figure diff]]
    }
    dict set written $pin 1
    set pin ""
  }
  lappend out $line
}
set missing {}
foreach name [dict keys $figures] {
  if {![dict exists $written $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "lef_antenna: $::env(ANTENNA_LEF_IN) has no PIN for [join $missing {, }]"
}
set handle [open $::env(ANTENNA_LEF_OUT) w]
puts -nonewline $handle [join $out \n]
close $handle

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set inputs 0
set outputs 0
set gates {}
set diffs {}
dict for {name figure} $figures {
  if {[dict get $figure direction] eq "INPUT"} {
    incr inputs
    if {$name ni $unloaded} {
      lappend gates [dict get $figure gate]
    }
  } else {
    incr outputs
    lappend diffs [dict get $figure diff]
  }
}
set gates [lsort -real $gates]
set diffs [lsort -real $diffs]
puts [format "lef_antenna: %d inputs, ANTENNAGATEAREA %.4f to %.4f um2" \
  $inputs [lindex $gates 0] [lindex $gates end]]
puts [format "lef_antenna: %d outputs, ANTENNADIFFAREA %.4f to %.4f um2" \
  $outputs [lindex $diffs 0] [lindex $diffs end]]
dict for {name figure} $figures {
  if {[dict get $figure direction] eq "INPUT" && [dict get $figure diff] > 0} {
    puts [format "lef_antenna: input %s has diffusion %.4f um2" $name [dict get $figure diff]]
  }
}
if {[llength $unloaded] > 0} {
  puts "lef_antenna: [llength $unloaded] inputs reach no cell and get ANTENNAGATEAREA 0: [join $unloaded { }]"
}
puts "lef_antenna: wrote $::env(ANTENNA_LEF_OUT)"
