set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty -corner slow $::env(PTRK_KIT_DIR)/${macro}_TT_1p8V_25C.lib
  read_liberty -corner fast $::env(PTRK_KIT_DIR)/${macro}_TT_1p8V_25C_fast.lib
}
read_db $::env(ECO_START)
source flow/padding.tcl
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(ECO_OUT)
file mkdir $out

# places before the change
set before [dict create]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [$inst getLocation]
}
set chains [dict create]
set order {}
set listing [open $::env(ECO_CHAINS)]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain ([0-9]+) (\S+) [0-9]+$} $line -> index clock]} {
    dict set chains $index [dict create clock $clock flops {}]
    lappend order $index
  } else {
    dict with chains $index { lappend flops $line }
  }
}
close $listing

# change tracking
set added {}
set anchors [dict create]
set targets [dict create]
set touched [dict create]

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "no instance $name"
  }
  return $inst
}

proc register {name bit} {
  return "$name\\\[$bit\\\]_reg"
}

proc pin_net {inst pin} {
  set net [[inst_named $inst] findITerm $pin]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} {
    utl::error FLW 972 "no net on $inst/$pin"
  }
  return [$net getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::touched [$net getName] 1
  return $net
}

# A new cell, connected by pin and net, and placed later beside what it drives
# and what drives it.
proc new_cell {master name connections} {
  set cell [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  if {$cell eq "NULL"} {
    utl::error FLW 973 "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "instance $name exists"
  }
  foreach {pin net} $connections {
    connect $inst $pin $net
  }
  lappend ::added $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Where the scan hop leaves a flop's output net: the next flop's SCD, or the
# input of a chain of single-load buffers in front of it, such as the
# repeater that the placement's repair put on a long hop in route-19.
proc scan_entry {net skip depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $skip && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || ![$iterm isInputSignal]} continue
    if {![regexp {__(buf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set loads [lmap sink [[$output getNet] getITerms] { expr {[$sink isInputSignal] ? $sink : [continue]} }]
      if {[llength $loads] == 1 && [scan_entry [$output getNet] $skip [expr {$depth - 1}]] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

# The new flop takes the clock net of the nearest flop that the caller
# chose as its neighbour, and enters the chain right behind that flop.
proc new_flop {master name neighbour connections} {
  set flop [new_cell $master $name $connections]
  set beside [inst_named $neighbour]
  dict set ::anchors $flop [$beside getLocation]
  connect $flop CLK [[$beside findITerm CLK] getNet]
  connect $flop SCE [[$beside findITerm SCE] getNet]
  if {[$beside findITerm RESET_B] ne "NULL" && [$flop findITerm RESET_B] ne "NULL"} {
    connect $flop RESET_B [[$beside findITerm RESET_B] getNet]
  }

  set q [[$beside findITerm Q] getNet]
  set entry [scan_entry $q $flop 3]
  if {$entry eq ""} {
    utl::error FLW 975 "no chain follows $neighbour"
  }
  connect $flop SCD $q
  if {[[$flop findITerm Q] getNet] eq "NULL"} {
    connect $flop Q [new_net ${name}_q]
  }
  connect [$entry getInst] [[$entry getMTerm] getName] [[$flop findITerm Q] getNet]

  dict for {index chain} $::chains {
    set position [lsearch -exact [dict get $chain flops] $neighbour]
    if {$position >= 0} {
      dict set ::chains $index flops [linsert [dict get $chain flops] [expr {$position + 1}] $name]
      return $flop
    }
  }
  utl::error FLW 976 "$neighbour is on no chain"
}

# routing layers and capacities as in the flow
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

proc location {name} {
  return [[inst_named $name] getLocation]
}

proc middle {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set half [expr {[llength $points] / 2}]
  return [list [lindex $xs $half] [lindex $ys $half]]
}

proc span {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::micron}]
}

proc aim {inst point} {
  dict set ::targets $inst $point
  return $inst
}

# Drive strength for an estimated load of 0.2 fF a micron of wire and 4 fF a
# pin, at most 30 fF for each unit of drive.
proc buffer_for {length pins} {
  set load [expr {0.2 * $length + 4 * $pins}]
  foreach {limit master} {60 buf_2 120 buf_4 240 buf_8} {
    if {$load <= $limit} {
      return $master
    }
  }
  return buf_12
}

# span of the placed pins of a net
proc net_span {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  if {[llength $points] < 2} {
    return 0
  }
  return [span $points]
}

source $::env(ECO_CHANGE)

# Placement targets. A new flop starts beside the flop whose clock leaf it
# shares, a gate that the change script aimed starts at its own target, and
# any other gate at the middle of the placed pins on its data nets. A target
# over a macro goes to the nearest edge of that macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set margin [expr {int(4 * $micron)}]
foreach pass {1 2 3} {
  foreach inst $added {
    if {[dict exists $anchors $inst]} {
      lassign [dict get $anchors $inst] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      continue
    }
    if {[dict exists $targets $inst]} {
      lassign [dict get $targets $inst] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 30} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ![$cell isPlaced]} continue
        if {[[$other getMTerm] getName] in {CLK SCE SCD RESET_B SET_B}} continue
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set x [lindex $xs $middle]
    set y [lindex $ys $middle]
    foreach box $macros {
      set left [expr {[$box xMin] - $margin}]
      set bottom [expr {[$box yMin] - $margin}]
      set right [expr {[$box xMax] + $margin}]
      set top [expr {[$box yMax] + $margin}]
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set edges [list [expr {$x - $left}] [list $left $y] [expr {$right - $x}] [list $right $y] \
                        [expr {$y - $bottom}] [list $x $bottom] [expr {$top - $y}] [list $x $top]]
        set nearest [lsort -real -stride 2 -index 0 $edges]
        lassign [lindex $nearest 1] x y
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    utl::error FLW 977 "[$inst getName] has no placed neighbour"
  }
}

# A new flop is wider than the gaps in the channels, so it takes the nearest
# free span within reach of its target. Only where none is free does it take
# a span of small gates, which the legalizer then places again. Flops, taps
# and the cells of the clock tree never move.
proc is_movable {inst} {
  set master [$inst getMaster]
  return [expr {[$inst getPlacementStatus] eq "PLACED" && ![$master isSequential] && [$master getType] eq "CORE"
                && [$master getWidth] <= 6 * [[$master getSite] getWidth]
                && ![regexp {clkbuf|clkinv|sdlclkp|tapvpwrvgnd} [$master getName]]}]
}

proc make_room {flop} {
  set block [ord::get_db_block]
  set width [[$flop getMaster] getWidth]
  lassign [$flop getLocation] target_x target_y
  set reach [expr {int(150 * [$block getDbUnitsPerMicron])}]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $target_x - $reach - $width || [$box xMin] > $target_x + $reach + $width} continue
    if {[$box yMax] < $target_y - $reach / 4 || [$box yMin] > $target_y + $reach / 4} continue
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set best {}
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set y [lindex $origin 1]
    if {abs($y - $target_y) > $reach / 4} continue
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set first [expr {max([$row_box xMin], $target_x - $reach)}]
    set first [expr {[$row_box xMin] + (($first - [$row_box xMin] + $site - 1) / $site) * $site}]
    set cells [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
    for {set x $first} {$x + $width <= min([$row_box xMax], $target_x + $reach + $width)} {incr x $site} {
      set blocked 0
      set moved {}
      set moved_width 0
      foreach cell $cells {
        lassign $cell left right inst
        if {$right <= $x || $left >= $x + $width} continue
        if {![is_movable $inst]} {
          set blocked 1
          break
        }
        lappend moved $inst
        incr moved_width [expr {$right - $left}]
      }
      if {$blocked} continue
      set cost [expr {1000 * $moved_width + abs($x - $target_x) + abs($y - $target_y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x $y [$row getOrient] $moved]
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 979 "no room for [$flop getName]"
  }
  lassign $best cost x y orient moved
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  return $moved
}

set displaced {}
foreach inst $added {
  if {[dict exists $anchors $inst]} {
    lappend displaced {*}[make_room $inst]
  }
}

# filler out of a window around every new or displaced cell
set half_width [expr {int(100 * $micron)}]
set half_height [expr {int(40 * $micron)}]
set windows {}
foreach inst [concat $added $displaced] {
  lassign [$inst getLocation] x y
  lappend windows [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]]
}
set removed 0
foreach filler [$block getInsts] {
  if {![string match sky130_fd_sc_hd__fill_* [[$filler getMaster] getName]]} continue
  set box [$filler getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach window $windows {
    lassign $window left bottom right top
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      odb::dbInst_destroy $filler
      incr removed
      break
    }
  }
}

# every other cell is locked while the legalizer runs
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0 && [lsearch -exact $displaced $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
# A site of padding beside each new cell keeps the pins of its neighbours
# reachable, since the router stopped with DRT-1231 on a flop beside an ECO
# cell (run route-10).
set_placement_padding -instances [get_cells -quiet [lmap inst $added {$inst getName}]] -left 1 -right 1
detailed_placement -max_displacement {100 40}
foreach inst [concat $locked $added] {
  $inst setPlacementStatus PLACED
}
# The padding is a wish of the legalizer, not a rule: a new cell may still
# stand against a locked neighbour (run release-1, ECO 2), so it is taken off
# before the check.
set_placement_padding -instances [get_cells -quiet [lmap inst $added {$inst getName}]] -left 0 -right 0
check_placement -verbose

# existing cells away from their place before the change, whose nets are
# then routed again
proc count_moved {} {
  set moved 0
  dict for {name location} $::before {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 978 "$name was removed"
    }
    if {[$inst getLocation] ne $location} {
      incr moved
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set ::touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  return $moved
}
set moved [count_moved]
global_connect

# routing of the changed nets only
global_route -end_incremental -allow_congestion
set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
# The router keeps every net that still has its wires and routes the rest
# in five passes. On a base that still has markers these passes rip up base
# nets near them too. On route-10 three passes of ECO 1 left 19,593
# violations in the router's count (run release-1), and five left 16,252
# (run eco-4).
# A pin that the change left without an access point stops the router
# (DRT-1231), though its net was not touched. That net loses its wires too,
# and the route starts again.
proc route_changed {} {
  global out rerouted
  set cleared_pins {}
  while {[catch {detailed_route -droute_end_iter 4 -output_drc $out/route_drc.rpt -verbose 1} message]} {
    set pin ""
    if {[info exists ::env(ECO_LOG)] && [file exists $::env(ECO_LOG)]} {
      set listing [open $::env(ECO_LOG)]
      foreach {- found} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $listing]] {
        set pin $found
      }
      close $listing
    }
    if {$pin eq "" || $pin in $cleared_pins || [llength $cleared_pins] >= 5} {
      error $message
    }
    lappend cleared_pins $pin
    set split [string last / $pin]
    set inst [inst_named [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error $message
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![dict exists $::touched [$net getName]]} {
      dict set ::touched [$net getName] 1
      incr rerouted
    }
    puts "eco: wires taken off [$net getName] for $pin, which had no access point"
  }
}
route_changed

source flow/eco_antennas.tcl

filler_placement -prefix [string toupper [file rootname [file tail $::env(ECO_CHANGE)]]]_FILLER_ {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement

# Filler placed after the first global_connect sits on no supply net until
# it is run again.
global_connect

puts "eco: [llength $added] cells added, $moved cells moved, $rerouted nets rerouted, $removed fillers replaced"

set listing [open $out/scan_chains.txt w]
foreach index $order {
  set flops [dict get $chains $index flops]
  puts $listing "chain $index [dict get $chains $index clock] [llength $flops]"
  foreach name $flops {
    puts $listing $name
  }
}
close $listing

write_db $out/6_final.odb
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $out/6_final.def

# extraction with the flow's rules, then the paths through the change
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef

set outputs {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set report [open $out/eco_timing.txt w]
puts $report "[llength $added] cells added, $moved cells moved, $rerouted nets rerouted"
close $report
report_checks -through $outputs -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $out/eco_timing.txt
report_checks -through $outputs -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $out/eco_timing.txt
report_checks -through $outputs -path_delay max -scenes slow >> $out/eco_timing.txt
report_worst_slack -max >> $out/eco_timing.txt
report_worst_slack -min >> $out/eco_timing.txt

# slew and capacitance on every changed net, out of the whole design's list
set changed_pins [dict create]
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    dict set changed_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] 1
  }
}
report_check_types -max_slew -max_capacitance -violators > $out/electrical_all.txt
set listing [open $out/electrical_all.txt]
set report [open $out/eco_electrical.txt w]
puts $report "[dict size $changed_pins] pins on the changed nets"
while {[gets $listing line] >= 0} {
  regexp {^\s*(\S*)} $line -> pin
  if {[regexp {^(max \S+|Pin)} $line] || [dict exists $changed_pins [string map {\\ {}} $pin]]} {
    puts $report $line
  }
}
close $listing
close $report
