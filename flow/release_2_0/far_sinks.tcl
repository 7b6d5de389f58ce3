# ============================================================================
# far_sinks.tcl: flip-flops far from their clock leaf's driver
# ============================================================================

# Sourced by top_post_cts.tcl after the balancing step. The tree builder
# and the balancing step both judge a clock wire by placement parasitics,
# which read a long wire to one flip-flop as cheap. In run R7 the spare
# flip-flop spare_g71_sdfrbpq_2 hung on a leaf whose driver stood 280 um
# away: routed and extracted, its clock pin slewed 420 ps against sign-off's
# 150 ps and arrived 0.09 ns after every other flip-flop. Each spare
# flip-flop more than ULTA_FAR_SINK um (Manhattan) from its clock net's
# driver moves to the nearest leaf net of the same clock domain whose driver
# stands within that distance and that has room under the kit's fanout
# limit of 8. A domain is the clock gate or port that a net's buffers lead
# back to. Only spares move: their inputs are tied, so no timing path
# changes, while 122 of the design's own flip-flops stood more than 150 um
# from their drivers in R7, placed there by the balancing step for their
# arrival, and none of them slewed over the limit.

namespace eval ::far_sinks {
  variable fanout_limit 8
}

proc ::far_sinks::is_flop {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc ::far_sinks::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The gate or port at the head of a clock net's chain of buffers
proc ::far_sinks::domain {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return "inst:[$inst getName]"
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return "inst:[$inst getName]"
    }
    set net $input
  }
}

proc ::far_sinks::distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set block [ord::get_db_block]
set far [ord::microns_to_dbu $::env(ULTA_FAR_SINK)]

# Leaf nets: driven by a buffer, loading flip-flops alone
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" ||
      ![::far_sinks::is_buffer [[$net getFirstOutput] getInst]]} {
    continue
  }
  set loads 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {![::far_sinks::is_flop [$iterm getInst]]} {
        set leaf 0
      }
    }
  }
  if {$leaf && $loads} {
    lappend leaves [list $net [[[$net getFirstOutput] getInst] getLocation] $loads [::far_sinks::domain $net]]
  }
}

set moved 0
set kept 0
foreach inst [$block getInsts] {
  if {![::far_sinks::is_flop $inst] || ![string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set place [$inst getLocation]
  set from [::far_sinks::distance $place [[[$net getFirstOutput] getInst] getLocation]]
  if {$from <= $far} {
    continue
  }
  set domain [::far_sinks::domain $net]
  set best -1
  set best_distance $far
  set index 0
  foreach leaf $leaves {
    lassign $leaf candidate location loads leaf_domain
    set distance [::far_sinks::distance $place $location]
    if {$candidate ne $net && $leaf_domain eq $domain && $loads < $::far_sinks::fanout_limit &&
        $distance <= $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    puts [format "far_sinks: %s %.1f um from its driver on %s, no leaf of its domain within %.1f um" \
      [$inst getName] [ord::dbu_to_microns $from] [$net getName] $::env(ULTA_FAR_SINK)]
    incr kept
    continue
  }
  lassign [lindex $leaves $best] candidate location loads leaf_domain
  $clock disconnect
  $clock connect $candidate
  lset leaves $best 2 [expr {$loads + 1}]
  puts [format "far_sinks: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
    [ord::dbu_to_microns $from] [$candidate getName] [ord::dbu_to_microns $best_distance]]
  incr moved
}
puts "far_sinks: $moved spare flip-flops moved to a nearer leaf, $kept left where they are"
