# bands from the placed macros, sourced by scripts/check_floorplan.tcl
set state_row1 [lmap unit {u_state0 u_state1 u_state2} { dict get $boxes $unit }]
set state_row2 [lmap unit {u_state3 u_state4 u_state5} { dict get $boxes $unit }]
set buffer_row [list $buffer0 $buffer1]
proc row_span {row} {
  return [list [tcl::mathfunc::min {*}[lmap box $row { lindex $box 1 }]] [tcl::mathfunc::max {*}[lmap box $row { lindex $box 3 }]]]
}
lassign [row_span $state_row1] row1_low row1_high
lassign [row_span $state_row2] row2_low row2_high
lassign [row_span $buffer_row] row3_low row3_high

set band_boxes [dict create \
  a [list [list $core_x0 $row2_high $core_x1 $row1_low]] \
  west [list [list $core_x0 $row3_low [lindex $buffer0 0] $row3_high]] \
  b [list [list $core_x0 $row3_high $core_x1 $row2_low]] \
  c [list [list $core_x0 $core_y0 $core_x1 $row3_low]] \
  north [list [list $core_x0 $row1_high $core_x1 $core_y1]] \
  row1 {} row2 {} row3 {}]
foreach band {row1 row2} row [list $state_row1 $state_row2] low [list $row1_low $row2_low] high [list $row1_high $row2_high] {
  set left $core_x0
  foreach box [lsort -real -index 0 $row] {
    dict lappend band_boxes $band [list $left $low [lindex $box 0] $high]
    set left [lindex $box 2]
  }
  dict lappend band_boxes $band [list $left $low $core_x1 $high]
}
dict lappend band_boxes row3 [list [lindex $buffer0 2] $row3_low [lindex $buffer1 0] $row3_high]
dict lappend band_boxes row3 [list [lindex $buffer1 2] $row3_low $core_x1 $row3_high]

# margins: north margin, corridors of the state rows, gap and east margin of row 3
set margins {north row1 row2 row3}
set band_free [dict create]
dict for {band list} $band_boxes {
  set size 0.0
  foreach box $list {
    lassign $box x0 y0 x1 y1
    set size [expr {$size + max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
  }
  dict set band_free $band $size
}
set banded [tcl::mathop::+ {*}[dict values $band_free]]
judge [expr {abs($banded - ($width * $height - $macro_area)) < 1.0}] [format "bands cover the %.0f um2 beside the macros (%.0f um2)" [expr {$width * $height - $macro_area}] $banded]

proc band_of {band_boxes x y} {
  dict for {band list} $band_boxes {
    foreach box $list {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $band
      }
    }
  }
  return macro
}

# clock tree: buffers and inverters reached from the clock ports, through clock gates
set tree [dict create]
set gates [dict create]
set front {}
foreach clock {clk_core clk_fabric} {
  set bterm [port_named $block $clock]
  if {[$bterm getNet] ne "NULL"} {
    lappend front [$bterm getNet]
  }
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $tree $inst] || [dict exists $gates $inst]} continue
      set outputs {}
      set inputs 0
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend outputs [$term getNet]
        } elseif {[$term isInputSignal]} {
          incr inputs
        }
      }
      if {[$master isSequential]} {
        if {[$inst findITerm GCLK] ne "NULL"} {
          dict set gates $inst 1
          lappend next {*}$outputs
        }
      } elseif {$inputs == 1} {
        dict set tree $inst 1
        lappend next {*}$outputs
      }
    }
  }
  set front $next
}
set past_tree [expr {[dict size $tree] > 0}]

# kind and unit of every cell
set kinds {tree hold repair flops taps logic}
set wrapper {^u_(state|buf)[0-9]+$}
set unit_of [dict create]
set kind_of [dict create]
set seeds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type eq "CORE_SPACER" || $type eq "CORE_ANTENNACELL"} continue
  set name [$inst getName]
  if {$type eq "CORE_WELLTAP" || [string match *conb* [$master getName]]} {
    dict set kind_of $inst taps
  } elseif {[dict exists $tree $inst]} {
    dict set kind_of $inst tree
  } elseif {[$master isSequential]} {
    dict set kind_of $inst flops
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    dict set kind_of $inst hold
  } elseif {[regexp {^_[0-9]+_$} $name] || [regexp {^u_[a-z_0-9]+[./]} $name]} {
    dict set kind_of $inst logic
  } else {
    dict set kind_of $inst repair
  }
  if {[dict get $kind_of $inst] in {tree taps}} {
    dict set unit_of $inst "([dict get $kind_of $inst])"
  } elseif {[regexp {^(u_[a-z_0-9]+)[./]} $name -> unit]} {
    dict set unit_of $inst $unit
    lappend seeds $inst
  }
}

# Gates carry no unit in their names after flattening. Each goes with the
# nearest named cell in its fan-out, found backwards from the named cells, and
# what is left (logic that drives only ports, repeaters on scan and reset
# nets) with the nearest named cell in its fan-in. Scan and asynchronous pins
# are not followed backwards, so the scan-enable and reset buffers go with the
# cells that drive them.
set skip_pins {SCD SCE RESET_B SET_B CLK GATE}
set front $seeds
while {[llength $front]} {
  set next {}
  foreach inst $front {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in $skip_pins} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $kind_of $source] && ![dict exists $unit_of $source]} {
        dict set unit_of $source $unit
        lappend next $source
      }
    }
  }
  set front $next
}
set left {}
foreach inst [dict keys $kind_of] {
  if {![dict exists $unit_of $inst]} {
    lappend left $inst
  }
}
while {[llength $left]} {
  set found {}
  set waiting {}
  foreach inst $left {
    set unit ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && [dict exists $unit_of [$driver getInst]] && ![string match (* [dict get $unit_of [$driver getInst]]]} {
        set unit [dict get $unit_of [$driver getInst]]
        break
      }
    }
    if {$unit eq ""} {
      lappend waiting $inst
    } else {
      lappend found $inst $unit
    }
  }
  if {![llength $found]} break
  dict for {inst unit} $found {
    dict set unit_of $inst $unit
  }
  set left $waiting
}

# area by band, unit and kind
set channel_a_units {u_context u_input u_timing_nco u_farrow u_nco u_derotator u_pilot_corr u_output}
set band_area [dict create]
set bands [concat a west b c $margins]
set units {}
dict for {inst kind} $kind_of {
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight]}]
  set band [band_of $band_boxes $x $y]
  set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "(none)"}]
  if {$unit ni $units} {
    lappend units $unit
  }
  foreach key [list $band.$kind $unit.$kind $band.$unit] {
    dict incr band_area $key $size
  }
}
dict for {key size} $band_area {
  dict set band_area $key [expr {$size / $micron / $micron}]
}
proc area_of {area key} {
  return [expr {[dict exists $area $key] ? [dict get $area $key] : 0.0}]
}

# Taps do not grow, and the budget allows the other cells 20% over the
# synthesized area up to the end of the tree. Before the tree every band's
# cells are projected to that point with the growth still to come, the budget
# over the area placed now (scan flops and the stitching buffers are already
# in). No shrinking is assumed, so the factor is at least 1.
set growth_budget 1.20
set placed 0.0
foreach band [concat $bands macro] {
  foreach kind $kinds {
    if {$kind ne "taps"} {
      set placed [expr {$placed + [area_of $band_area $band.$kind]}]
    }
  }
}
if {$past_tree} {
  set growth 1.0
  puts [format "info  after the tree (%d tree cells): band densities as placed" [dict size $tree]]
} else {
  set growth [expr {max(1.0, $growth_budget * $synth_area / $placed)}]
  puts [format "info  before the tree: %.0f um2 placed against %.0f um2 synthesized, %.1f%% growth to come (%.0f%% budget from synthesis)" $placed $synth_area [expr {100 * ($growth - 1)}] [expr {100 * ($growth_budget - 1)}]]
}
proc projected {area band kinds growth} {
  set total 0.0
  foreach kind $kinds {
    set part [area_of $area $band.$kind]
    set total [expr {$total + ($kind eq "taps" ? $part : $growth * $part)}]
  }
  return $total
}

# The placement that CI makes is of the frozen netlist, which overfills
# channel A until the area cut in the RTL lands. With BANDS=report the caps
# before the tree are printed as pending rather than counted, and make
# check-bands holds them. After the tree they are always held.
set hold_bands [expr {$past_tree || ![info exists ::env(BANDS)] || $::env(BANDS) ne "report"}]
set pending 0
proc band_judge {ok text} {
  if {$::hold_bands} {
    uplevel #0 [list judge $ok $text]
  } elseif {$ok} {
    puts "pass  $text"
  } else {
    puts "pend  $text"
    incr ::pending
  }
}

# band table
set label [dict create a "channel A" west "west strip" b "channel B" c "channel C" north "north margin" row1 "row 1 margins" row2 "row 2 margins" row3 "row 3 gap, east" macro "under macros"]
puts [format "%-17s %9s %9s %9s %9s %9s %9s %9s %9s %7s %7s" band free tree hold repair flops taps logic cells density after]
foreach band [concat $bands macro] {
  set row [format "%-17s %9.0f" [dict get $label $band] [expr {$band eq "macro" ? 0.0 : [dict get $band_free $band]}]]
  set cells 0.0
  foreach kind $kinds {
    set part [area_of $band_area $band.$kind]
    set cells [expr {$cells + $part}]
    append row [format " %9.0f" $part]
  }
  if {$band eq "macro"} {
    puts [format "%s %9.0f" $row $cells]
  } else {
    set final [projected $band_area $band $kinds $growth]
    puts [format "%s %9.0f %6.1f%% %6.1f%%" $row $cells [expr {100 * $cells / [dict get $band_free $band]}] [expr {100 * $final / [dict get $band_free $band]}]]
  }
}

# unit table, cell area in each band
set units [lsort -dictionary $units]
puts [format "%-17s %9s %9s %9s %9s %9s %9s" unit "channel A" west "channel B" "channel C" margins total]
foreach unit $units {
  set row [format "%-17s" $unit]
  set total 0.0
  foreach group [list a west b c $margins] {
    set part 0.0
    foreach band $group {
      set part [expr {$part + [area_of $band_area $band.$unit]}]
    }
    set total [expr {$total + $part}]
    append row [format " %9.0f" $part]
  }
  puts [format "%s %9.0f" $row [expr {$total + [area_of $band_area macro.$unit]}]]
}

# caps after the tree
foreach {group cap} {a 0.72 west 0.60 {b c} 0.40} {
  set final 0.0
  set room 0.0
  foreach band $group {
    set final [expr {$final + [projected $band_area $band $kinds $growth]}]
    set room [expr {$room + [dict get $band_free $band]}]
  }
  set names [join [lmap band $group { dict get $label $band }] " and "]
  band_judge [expr {$final <= $cap * $room}] [format "$names %.1f%% after the tree (%.0f of %.0f um2, cap %.0f%%)" [expr {100 * $final / $room}] $final $room [expr {100 * $cap}]]
}

# Channel A's units stay in channel A. The allowance covers their registers
# at the macros' pins in channels B and C and the cells that legalization
# pushes over a band edge.
set inside 0.0
set outside 0.0
foreach unit $channel_a_units {
  foreach band [concat $bands macro] {
    set part [area_of $band_area $band.$unit]
    if {$band eq "a"} {
      set inside [expr {$inside + $part}]
    } else {
      set outside [expr {$outside + $part}]
    }
  }
}
set allowance 0.01
band_judge [expr {$outside <= $allowance * ($inside + $outside)}] [format "channel A's units %.0f um2 outside channel A, %.1f%% of their %.0f um2 (%.0f%% allowed)" $outside [expr {100 * $outside / max(1.0, $inside + $outside)}] [expr {$inside + $outside}] [expr {100 * $allowance}]]

# The margins hold the macros' wrappers, taps, ties and the tree, and the
# same allowance of their free area for cells pushed over a band edge.
set foreign 0.0
set foreign_units [dict create]
foreach band $margins {
  foreach unit $units {
    if {[regexp $wrapper $unit] || $unit in {(tree) (taps)}} continue
    set part [area_of $band_area $band.$unit]
    set foreign [expr {$foreign + $part}]
    dict set foreign_units $unit [expr {[area_of $foreign_units $unit] + $part}]
  }
}
set margin_free [tcl::mathop::+ {*}[lmap band $margins { dict get $band_free $band }]]
set worst [lrange [lsort -real -decreasing -stride 2 -index 1 $foreign_units] 0 9]
band_judge [expr {$foreign <= $allowance * $margin_free}] [format "margins hold %.0f um2 of other units' cells (%.0f um2 allowed): %s" $foreign [expr {$allowance * $margin_free}] [join [lmap {unit part} $worst { format "%s %.0f" $unit $part }] ", "]]
if {$pending} {
  puts "info  $pending band rules missed before the tree, pending and held by make check-bands"
}
