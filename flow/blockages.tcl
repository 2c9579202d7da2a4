source flow/bands.tcl

# wrapper area against the free area beside each macro row
set wrapper_area [dict create state 0.0 buffer 0.0]
set units [open $::env(PTRK_UNITS)]
gets $units
while {[gets $units line] >= 0} {
  lassign [split $line \t] instance module cells area
  if {[regexp {^u_state[0-9]+$} $instance]} {
    dict set wrapper_area state [expr {[dict get $wrapper_area state] + $area}]
  } elseif {[regexp {^u_buf[0-9]+$} $instance]} {
    dict set wrapper_area buffer [expr {[dict get $wrapper_area buffer] + $area}]
  }
}
close $units

# Margins, corridors and channel B hold the macros' wrappers only. Their cap
# is twice the wrappers' share of the area, at least 10% for the taps. The
# 40% floor of route-5 and the 60% of route-6 filled them with channel logic,
# whose wires then crossed the macros beside them.
set state_side [expr {2 * ($core_x1 - $core_x0 - 3 * $state_width) * $state_height}]
lassign [dict get $bands b] read_low read_high
set buffer_side [expr {($core_x1 - $core_x0 - 170.0 - 2 * $buffer_width) * $buffer_height + ($read_high - $read_low) * ($core_x1 - $core_x0)}]
set state_cap [expr {min(0.4, max(0.1, 2.0 * [dict get $wrapper_area state] / $state_side))}]
set buffer_cap [expr {min(0.4, max(0.1, 2.0 * [dict get $wrapper_area buffer] / $buffer_side))}]

# The caps of the west strip and channel C are their limits after the tree
# over the growth still to come: 20% over the synthesized area, of which the
# scan flops are already in.
set stat [open $::env(PTRK_SYNTH_DIR)/flat_stat.txt]
if {![regexp {Chip area for module '\\ptrk': ([0-9.]+)} [read $stat] -> synth_area]} {
  utl::error FLW 924 "no chip area in $::env(PTRK_SYNTH_DIR)/flat_stat.txt"
}
close $stat
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
  }
}
set growth [expr {max(1.0, 1.2 * $synth_area / $cell_area)}]
set strip_cap [expr {0.60 / $growth}]
set channel_c_cap [expr {0.40 / $growth}]
puts [format "density caps: state rows %.2f, buffer row and channel B %.2f, west strip %.2f, channel C %.2f (growth to come %.3f)" $state_cap $buffer_cap $strip_cap $channel_c_cap $growth]

foreach row {row1 row2} {
  lassign [dict get $bands $row] low high
  set edges [list $core_x0]
  foreach x $state_x {
    lappend edges $x [expr {$x + $state_width}]
  }
  lappend edges $core_x1
  foreach {left right} $edges {
    create_blockage -region [list $left $low $right $high] -max_density [expr {round($state_cap * 100)}]
  }
}
lassign [dict get $bands north] low high
create_blockage -region [list $core_x0 $low $core_x1 $high] -max_density [expr {round($state_cap * 100)}]

lassign [dict get $bands row3] low high
create_blockage -region [list [expr {[lindex $buffer_x 0] + $buffer_width}] $low [lindex $buffer_x 1] $high] -max_density [expr {round($buffer_cap * 100)}]
create_blockage -region [list [expr {[lindex $buffer_x 1] + $buffer_width}] $low $core_x1 $high] -max_density [expr {round($buffer_cap * 100)}]
lassign [dict get $bands b] low high
create_blockage -region [list $core_x0 $low $core_x1 $high] -max_density [expr {round($buffer_cap * 100)}]

lassign [dict get $bands row3] low high
create_blockage -region [list $core_x0 $low [lindex $buffer_x 0] $high] -max_density [expr {round($strip_cap * 100)}]
lassign [dict get $bands c] low high
create_blockage -region [list $core_x0 $low $core_x1 $high] -max_density [expr {round($channel_c_cap * 100)}]

# Channel A takes the predict-path change later, and its cap of 85% keeps
# free sites there after the tree and repair. At 75%, with the corridors at
# 22%, the placer raised its target density from 0.68 to 0.93 (run place-4).
lassign [dict get $bands a] low high
create_blockage -region [list $core_x0 $low $core_x1 $high] -max_density 85

set report [open $::env(REPORTS_DIR)/bands.txt w]
foreach band {north row1 a row2 b row3 c} {
  lassign [dict get $bands $band] low high
  puts $report [format "%-6s %9.2f %9.2f %8.2f" $band $low $high [expr {$high - $low}]]
}
close $report
