read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc judge {ok text} {
  upvar misses misses
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}

proc near {value target {tolerance 0.5}} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# outline and utilization
# The outline was fixed at the RTL freeze from synth-8's 483,086 um2 at 47.83%.
# A later netlist may be smaller in it, never larger.
set frozen_core {1620.12 1680.96}
set frozen_die {1640.36 1702.72}
set frozen_cells 483086.0
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
judge [expr {[near $width [lindex $frozen_core 0] 0.01] && [near $height [lindex $frozen_core 1] 0.01]}] [format "core %.2f x %.2f um (frozen %.2f x %.2f)" $width $height {*}$frozen_core]
judge [expr {[near $die_width [lindex $frozen_die 0] 0.01] && [near $die_height [lindex $frozen_die 1] 0.01]}] [format "die %.2f x %.2f um (frozen %.2f x %.2f)" $die_width $die_height {*}$frozen_die]
set aspect [expr {max($width / $height, $height / $width)}]
judge [expr {$aspect <= 1.4}] [format "aspect %.3f (at most 1.4)" $aspect]

set macro_area 0.0
set cell_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[regexp {(u_state[0-9]+|u_buf[0-9]+)} [$inst getName] -> unit]} {
      dict set macros $unit $inst
    }
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free [expr {$width * $height - $macro_area}]

set stat [open $::env(SYNTH_STAT)]
if {![regexp {Chip area for module '\\ptrk': ([0-9.]+)} [read $stat] -> synth_area]} {
  utl::error FLW 963 "no chip area in $::env(SYNTH_STAT)"
}
close $stat
set frozen_start [expr {$frozen_cells / ([lindex $frozen_core 0] * [lindex $frozen_core 1] - $macro_area)}]
set start [expr {$synth_area / $free}]
puts [format "info  utilization at the freeze %.2f%% (%.0f um2 over %.0f um2 beside the macros)" [expr {100 * $frozen_start}] $frozen_cells $free]
judge [expr {$start <= 0.48}] [format "utilization of this netlist at the start %.2f%% (synthesized %.0f um2, at most 48%%)" [expr {100 * $start}] $synth_area]
puts [format "info  utilization now %.2f%% (%.0f um2 of cells, taps and fill left out)" [expr {100 * $cell_area / $free}] $cell_area]

# macros
set boxes [dict create]
foreach unit {u_state0 u_state1 u_state2 u_state3 u_state4 u_state5 u_buf0 u_buf1} {
  if {![dict exists $macros $unit]} {
    judge 0 "macro $unit present"
    continue
  }
  set inst [dict get $macros $unit]
  set box [$inst getBBox]
  dict set boxes $unit [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
if {[dict size $boxes] == 8} {
  foreach {unit orient} {u_state0 R0 u_state1 R0 u_state2 R0 u_state3 MX u_state4 MX u_state5 MX u_buf0 R0 u_buf1 R0} {
    judge [expr {[lindex [dict get $boxes $unit] 4] eq $orient}] "$unit orientation [lindex [dict get $boxes $unit] 4] (expected $orient)"
  }
  foreach row {{u_state0 u_state1 u_state2} {u_state3 u_state4 u_state5}} {
    lassign [dict get $boxes [lindex $row 0]] x0 y0
    judge [near [expr {$x0 - $core_x0}] 60.0] [format "[lindex $row 0] %.2f um from the west core edge (60)" [expr {$x0 - $core_x0}]]
    foreach left [lrange $row 0 1] right [lrange $row 1 2] {
      set gap [expr {[lindex [dict get $boxes $right] 0] - [lindex [dict get $boxes $left] 2]}]
      judge [near $gap 40.0] [format "gap $left to $right %.2f um (40)" $gap]
      judge [near [lindex [dict get $boxes $right] 1] $y0 0.01] "$right in the row of [lindex $row 0]"
    }
  }
  set buffer0 [dict get $boxes u_buf0]
  set buffer1 [dict get $boxes u_buf1]
  judge [near [expr {[lindex $buffer0 0] - $core_x0}] 170.0] [format "u_buf0 at %.2f um from the west core edge (170)" [expr {[lindex $buffer0 0] - $core_x0}]]
  judge [near [expr {[lindex $buffer1 0] - [lindex $buffer0 2]}] 40.0] [format "u_buf1 %.2f um east of u_buf0 (40)" [expr {[lindex $buffer1 0] - [lindex $buffer0 2]}]]
  judge [near [lindex $buffer1 1] [lindex $buffer0 1] 0.01] "u_buf1 in the row of u_buf0"
  set row1 [lindex [dict get $boxes u_state0] 1]
  set row2 [lindex [dict get $boxes u_state3] 1]
  set row3 [lindex $buffer0 1]
  judge [expr {$row1 > $row2 && $row2 > $row3}] "rows from the north: state 0 to 2, state 3 to 5, buffers"
  foreach unit [dict keys $boxes] {
    set top [lindex [dict get $boxes $unit] 3]
    set offset [expr {fmod($top - 0.8 + 6900.0, 6.9)}]
    judge [expr {$offset < 0.01 || $offset > 6.89}] [format "$unit top edge %.2f um on the 6.9 um grid plus 0.8" $top]
  }
}

# keep-outs: caps on every band
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$blockage getMaxDensity] [$blockage isSoft]]
}
proc kept_out {blockages x0 y0 x1 y1 {density 100}} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1 cap soft
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 && ($soft || ($cap > 0 && $cap < $density))} {
      return 1
    }
  }
  return 0
}
# The caps steer global placement only and are taken off before the first
# legalization, so a database after it has none to judge.
set legalized [expr {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED) eq "1"}]
if {$legalized} {
  puts "skip  density caps, taken off before the first legalization (flow/legalize.tcl)"
} elseif {[dict size $boxes] == 8} {
  foreach row {{u_state0 u_state1 u_state2} {u_state3 u_state4 u_state5}} {
    lassign [dict get $boxes [lindex $row 0]] x0 y0 x1 y1
    set edges [list $core_x0]
    foreach unit $row {
      lappend edges [lindex [dict get $boxes $unit] 0] [lindex [dict get $boxes $unit] 2]
    }
    lappend edges $core_x1
    foreach {left right} $edges {
      judge [kept_out $blockages $left $y0 $right $y1 41] [format "density cap at x %.0f to %.0f beside [lindex $row 0] (at most 40%%)" $left $right]
    }
  }
  lassign $buffer0 x0 y0 x1 y1
  judge [kept_out $blockages $x1 $y0 [lindex $buffer1 0] $y1 41] "density cap between the buffers (at most 40%)"
  judge [kept_out $blockages [lindex $buffer1 2] $y0 $core_x1 $y1 41] "density cap east of u_buf1 (at most 40%)"
  judge [kept_out $blockages $core_x0 $y0 $x0 $y1 61] "density cap on the west strip (at most 60%)"
  judge [kept_out $blockages $core_x0 [lindex [dict get $boxes u_state0] 3] $core_x1 $core_y1 41] "density cap on the north margin (at most 40%)"
  judge [kept_out $blockages $core_x0 [lindex [dict get $boxes u_state3] 3] $core_x1 [lindex [dict get $boxes u_state0] 1] 100] "density cap on channel A"
  judge [kept_out $blockages $core_x0 $y1 $core_x1 [lindex [dict get $boxes u_state3] 1] 41] "density cap on channel B (at most 40%)"
  judge [kept_out $blockages $core_x0 $core_y0 $core_x1 $y0 41] "density cap on channel C (at most 40%)"
}

# pins by edge
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set west {smp_* bst_* clk_core rst_core_n}
set east {dec_*}
set south {ahb_* clk_fabric rst_fabric_n scan_*}
set wrong {}
set high_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$bterm getName]]
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side ""
  foreach {edge patterns} [list west $west east $east south $south] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set edge [expr {$x < 1.0 ? "west" : ($x > $die_x1 - 1.0 ? "east" : ($y < 1.0 ? "south" : "north"))}]
  if {$edge ne $side} {
    lappend wrong "$name on $edge"
  } elseif {$side in {west east} && [dict size $boxes] == 8 && ($y < [lindex [dict get $boxes u_state3] 3] || $y > [lindex [dict get $boxes u_state0] 1])} {
    lappend wrong "$name at y $y, not beside channel A"
  } elseif {$side eq "south" && [dict size $boxes] == 8 && $x > [lindex [dict get $boxes u_buf0] 0]} {
    lappend wrong "$name at x $x, not under the west column"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 4} {
        lappend high_layer $name
      }
    }
  }
}
judge [expr {![llength $wrong]}] "signal ports on their edges [lrange $wrong 0 4]"

# routing layers
set config [open flow/config.mk]
set settings [read $config]
close $config
judge [regexp -line {^export MAX_ROUTING_LAYER = met4$} $settings] "signal routing ends at met4 in the settings"
judge [expr {![llength $high_layer]}] "no port above met4 [lrange $high_layer 0 4]"
set special {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 4} {
        lappend special [$net getName]
      }
    }
  }
}
judge [expr {![llength $special]}] "no signal wire above met4 [lrange $special 0 4]"

# a port by its plain name, whether the netlist escaped its brackets or not
proc port_named {block name} {
  foreach bterm [$block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  utl::error FLW 962 "no port $name"
}

# scan
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set plain {}
set scan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set cell [$master getName]
  if {[string match sky130_fd_sc_hd__sdf* $cell]} {
    lappend scan $inst
  } elseif {![string match *dlclkp* $cell]} {
    lappend plain "[$inst getName] ($cell)"
  }
}
judge [expr {![llength $plain]}] "every one of [llength $scan] flops is a scan flop [lrange $plain 0 4]"

# Each chain is followed from its scan input, through buffers and the hold
# repair's delay cells, from scan output to scan input of the next flop, to
# its scan output port.
proc follow {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && [regexp {^sky130_fd_sc_hd__(.*buf_|clkdlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      lappend found {*}[follow [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

# A link between two scan flops must detour around a macro when no route
# with at most two bends, turning 1 um outside a macro edge, comes within
# 50 um of its Manhattan length. A link on the functional net of a shift
# register adds no wire and is not counted, and neither is one whose end
# global placement left over a macro.
proc segment_over_macro {ax ay bx by boxes} {
  foreach {unit box} $boxes {
    lassign $box x0 y0 x1 y1
    if {min($ax, $bx) < $x1 && max($ax, $bx) > $x0 && min($ay, $by) < $y1 && max($ay, $by) > $y0} {
      return 1
    }
  }
  return 0
}

proc detour_of {x0 y0 x1 y1 boxes} {
  set direct [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set levels_x [list $x0 $x1]
  set levels_y [list $y0 $y1]
  foreach {unit box} $boxes {
    lassign $box bx0 by0 bx1 by1
    lappend levels_x [expr {$bx0 - 1.0}] [expr {$bx1 + 1.0}]
    lappend levels_y [expr {$by0 - 1.0}] [expr {$by1 + 1.0}]
  }
  set best 1e9
  foreach y $levels_y {
    if {![segment_over_macro $x0 $y0 $x0 $y $boxes] && ![segment_over_macro $x0 $y $x1 $y $boxes] && ![segment_over_macro $x1 $y $x1 $y1 $boxes]} {
      set best [expr {min($best, abs($y - $y0) + abs($x1 - $x0) + abs($y1 - $y))}]
    }
  }
  foreach x $levels_x {
    if {![segment_over_macro $x0 $y0 $x $y0 $boxes] && ![segment_over_macro $x $y0 $x $y1 $boxes] && ![segment_over_macro $x $y1 $x1 $y1 $boxes]} {
      set best [expr {min($best, abs($x - $x0) + abs($y1 - $y0) + abs($x1 - $x))}]
    }
  }
  return [expr {$best - $direct}]
}

proc inside_macro {x y boxes} {
  foreach {unit box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set visited [dict create]
set crossing_links {}
set unplaced_links 0
set domains [dict create]
set stitched 1
for {set index 0} {$index < 9} {incr index} {
  set bterm [port_named $block "scan_in\[$index\]"]
  set step [lsearch -all -inline -index 0 [follow [$bterm getNet]] flop]
  set count 0
  set clocks {}
  set end ""
  set last NULL
  while {[llength $step] == 1} {
    set inst [lindex $step 0 1]
    if {[dict exists $visited $inst]} break
    dict set visited $inst 1
    incr count
    set shared [expr {[[$inst findITerm D] getNet] eq [[$inst findITerm SCD] getNet]}]
    if {$last ne "NULL" && !$shared && [dict size $boxes] == 8} {
      set ends [concat [centre_of $last] [centre_of $inst]]
      if {[inside_macro {*}[lrange $ends 0 1] $boxes] || [inside_macro {*}[lrange $ends 2 3] $boxes]} {
        incr unplaced_links
      } elseif {[detour_of {*}$ends $boxes] > 50.0} {
        lappend crossing_links "[$last getName] to [$inst getName]"
      }
    }
    set last $inst
    lappend clocks [clock_port [$inst findITerm CLK]]
    set next [follow [[$inst findITerm Q] getNet]]
    set ports [lsearch -all -inline -index 0 $next port]
    set step [lsearch -all -inline -index 0 $next flop]
    if {[llength $ports]} {
      set end [string map {\\ {}} [lindex $ports 0 1]]
    }
  }
  set clocks [lsort -unique $clocks]
  if {!$count} {
    set stitched 0
  }
  judge [expr {$count > 0 && $end eq "scan_out\[$index\]" && [llength $clocks] == 1}] "chain $index: $count flops on [join $clocks {, }], ends at '$end'"
  if {[llength $clocks] == 1} {
    dict incr domains [lindex $clocks 0]
  }
  if {$last ne "NULL"} {
    set loads {}
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
      set load "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && ![string match */SCD $load] && ![string match *buf_*/A $load]} {
        lappend loads $load
      }
    }
    set first_stage [expr {[llength $loads] == 1 && [string match *sdf*/D [lindex $loads 0]]}]
    judge [expr {!$first_stage}] "chain $index does not end on a synchronizer first stage"
  }
}
judge [expr {$stitched && [dict size $visited] == [llength $scan]}] "chains hold [dict size $visited] of [llength $scan] scan flops"
# The chains visit 15 regions in each domain, and each change of region may
# have to go round a macro once.
judge [expr {[llength $crossing_links] <= 28}] "[llength $crossing_links] scan links detour more than 50 um around a macro (at most 28, one per change of region) [lrange $crossing_links 0 1]"
if {$unplaced_links} {
  puts "info  $unplaced_links scan links end on a cell that global placement left over a macro, not judged until legalization"
}
judge [expr {[dict exists $domains clk_core] && [dict get $domains clk_core] == 8 && [dict exists $domains clk_fabric] && [dict get $domains clk_fabric] == 1}] "eight chains on clk_core and one on clk_fabric ($domains)"

# cell area by band
if {[dict size $boxes] == 8} {
  source scripts/bands.tcl
} else {
  judge 0 "bands found without all eight macros"
}

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
