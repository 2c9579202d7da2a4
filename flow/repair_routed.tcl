set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty -corner slow $::env(PTRK_KIT_DIR)/${macro}_TT_1p8V_25C.lib
  read_liberty -corner fast $::env(PTRK_KIT_DIR)/${macro}_TT_1p8V_25C_fast.lib
}
read_db $::env(ROUTED_ODB)
source flow/padding.tcl
read_sdc $::env(ROUTED_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

proc summary {label} {
  set report [open $::out/repair.txt a]
  set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
  set total [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
  puts $report [format "%s: setup %.3f ns, tns %.1f ns, hold %.3f ns" $label $setup $total $hold]
  close $report
  report_check_types -max_slew -max_capacitance -violators >> $::out/repair.txt
}

# The routed wires are extracted in a session of their own, since the
# router then stopped on a wire that extraction had left behind (DRT-1010).
read_spef $::env(ROUTED_SPEF)
close [open $out/repair.txt w]
summary "routed, extracted"

# masters and connections before the repair
set before [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# The resizer keeps the extracted parasitics of the nets it leaves alone.
# The nets it changes fall back to wire load, so a second extraction after
# routing judges the result. Its global-route estimate stops at the first new
# buffer on the routed block (GRT-0029).
global_route -start_incremental
repair_design -verbose
# Setup is repaired by sizing alone. With buffers, clones and pin swaps
# as well, 13,969 nets lost their wires and the router stopped in its guide
# processing (run repair-2).
repair_timing -setup -setup_margin 0.4 -sequence sizeup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
summary "repaired, changed nets on wire load"

set changed {}
set is_changed [dict create]
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    dict set is_changed $name 1
    continue
  }
  lassign [dict get $before $name] master location pins
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed $inst
    dict set is_changed $name 1
    continue
  }
  set now {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend now [[$iterm getMTerm] getName] [$net getName]
    }
  }
  if {$now ne $pins} {
    lappend rewired $inst
  }
}

# Only the new and resized cells are legalized. Every other cell keeps its
# place and its wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_changed [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
# A site of padding beside each changed cell keeps its neighbours' pins
# reachable. Without it a flop beside a resized cell lost the access point of
# its reset pin (DRT-1231), and with 4,069 changed cells the router stopped in
# its guide processing (run repair-2). With the padding, 14 cells in channel
# A found no room within 200 um.
set changed_cells [get_cells -quiet [lmap inst $changed {$inst getName}]]
set_placement_padding -instances $changed_cells -left 1 -right 1
detailed_placement -max_displacement {400 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -instances $changed_cells -left 0 -right 0
check_placement -verbose

set touched [dict create]
set moved 0
foreach inst [concat $changed $rewired] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[$inst getLocation] ne [lindex $entry 1]} {
    incr moved
  }
}
global_connect
global_route -end_incremental -allow_congestion
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [llength $changed] cells added or resized, [llength $rewired] rewired, $moved moved, [dict size $touched] nets rerouted"
write_db $out/5_2_repaired.odb

# A pin that lost its access point stops the router (DRT-1231). Its net
# loses its wires and the route starts again.
set cleared {}
while {[catch {detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -output_drc $out/route_drc.rpt -verbose 1} message]} {
  set pin ""
  set listing [open $::env(LOG)]
  foreach {- found} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $listing]] {
    if {$found ni $cleared} {
      set pin $found
    }
  }
  close $listing
  if {$pin eq "" || [llength $cleared] >= 5} {
    error $message
  }
  lappend cleared $pin
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "repair: wires taken off [$net getName] for $pin"
}

write_db $out/5_2_route.odb
