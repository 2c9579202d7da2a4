source flow/bands.tcl

proc ports_like {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 930 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread the ports evenly from one end of the span to the other, on the
# layer's tracks.
proc place_side {side names low high die_x1} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    if {$side in {west east}} {
      set along [expr {0.34 + round(($along - 0.34) / 0.68) * 0.68}]
      set x [expr {$side eq "west" ? 0.0 : $die_x1}]
      place_pin -pin_name $name -layer met3 -location [list $x $along] -pin_size {0.8 0.3} -force_to_die_boundary
    } else {
      set along [expr {0.23 + round(($along - 0.23) / 0.46) * 0.46}]
      place_pin -pin_name $name -layer met2 -location [list $along 0.0] -pin_size {0.14 0.8} -force_to_die_boundary
    }
    incr index
  }
}

set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / $micron}]

# west, beside channel A where the sample path sits
set west [ports_like {smp_data* smp_valid clk_core rst_core_n bst_strobe bst_beam* bst_time*}]
place_side west $west {*}[dict get $bands a] $die_x1

# east, beside channel A where the output stage sits
set east [ports_like {dec_bp* dec_valid dec_flags* dec_sym*}]
place_side east $east {*}[dict get $bands a] $die_x1

# South, under the west column that holds the register file, about three
# met2 tracks apart. Spread over the whole edge, the read data crossed channel
# C and the buffers beside it (run route-7).
set south [ports_like {scan_en scan_mode scan_in* scan_out* clk_fabric rst_fabric_n ahb_*}]
place_side south $south [expr {$core_x0 + 10.0}] [expr {$core_x0 + 160.0}] $die_x1

set placed [llength [concat $west $east $south]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 931 "$placed of [llength [$block getBTerms]] ports have a side"
}
