# ============================================================================
# site_post_cts.tcl: release 2.0 partition, stray flip-flops onto leaves
# ============================================================================

# The tree builder hangs a few flip-flops straight on branch nets, one to
# four buffers above the leaves. With sign-off's parasitics at the slow
# corner those arrive up to 0.2 ns before the partition's other 1,660
# (run P4: 2.499 ns against 2.644 to 2.756 ns in u_site0), and so set the
# partition's own spread, 0.258 ns, and with it most of the flat spread's
# 0.35 ns. Each such flip-flop moves to the nearest leaf below its branch
# net that has room under the kit's fanout limit of 8, so that it arrives
# with the leaf's other flip-flops. Its clock domain stays the same, since
# every leaf below a branch net lies behind the same clock gate.

namespace eval ::site_strays {
  variable fanout_limit 8
}

proc ::site_strays::is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc ::site_strays::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Clock buffers that a net drives
proc ::site_strays::buffers_of {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend buffers [$iterm getInst]
    }
  }
  return $buffers
}

# Leaf nets below a net: nets that drive flip-flops and no buffer
proc ::site_strays::leaves_below {net} {
  set leaves {}
  set pending [buffers_of $net]
  while {[llength $pending]} {
    set pending [lassign $pending buffer]
    set out [[$buffer findITerm X] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set below [buffers_of $out]
    if {[llength $below]} {
      lappend pending {*}$below
    } else {
      lappend leaves $out
    }
  }
  return $leaves
}

proc ::site_strays::loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set block [ord::get_db_block]
set moved 0
set kept 0
foreach inst [$block getInsts] {
  if {![::site_strays::is_flop $inst]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![llength [::site_strays::buffers_of $net]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach leaf [::site_strays::leaves_below $net] {
    if {[::site_strays::loads $leaf] >= $::site_strays::fanout_limit} {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    puts "site_strays: [$inst getName] on [$net getName] has no leaf with room below it"
    incr kept
    continue
  }
  $clock disconnect
  $clock connect $best
  puts [format "site_strays: %s from %s to %s, %.1f um from its driver" [$inst getName] [$net getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
  incr moved
}
puts "site_strays: $moved flip-flops moved onto leaves, $kept left on branch nets"

source $::env(ULTA_ROOT)/flow/ulta_site/post_cts.tcl
