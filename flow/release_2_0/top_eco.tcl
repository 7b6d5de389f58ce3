# ============================================================================
# top_eco.tcl: release 1.0's repair round, clock leaves upsized
# ============================================================================

# Release 1.0's round puts a buffer of its own in front of clock pins that
# slew over ULTA_ECO_CLOCK_SLEW. On release 2.0's balanced tree that added
# about 0.3 ns to those flip-flops, and the flat spread rose from 0.427 to
# 0.709 ns (run Q4). Release 2.0 sets that limit out of reach and instead
# gives the leaf driver of each such pin the next size up, just before the
# round's design repair, whose legalization and rerouting then take it in.
if {[info commands ::ulta_eco_repair_design] eq ""} {
  rename ::repair_design ::ulta_eco_repair_design
  proc ::repair_design {args} {
    set block [ord::get_db_block]
    set drivers [dict create]
    foreach inst [$block getInsts] {
      if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
      set driver [$net getFirstOutput]
      if {$slew > $::env(ULTA_REL20_CLOCK_SLEW) && $driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    dict for {name driver} $drivers {
      set master [[$driver getMaster] getName]
      if {[dict exists $sizes $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
        puts "eco: clock leaf $name $master -> [dict get $sizes $master]"
      } else {
        puts "eco: clock leaf $name ($master) has no larger size"
      }
    }
    ::ulta_eco_repair_design {*}$args
  }
}

source $::env(ULTA_ROOT)/flow/ulta_top/eco.tcl
