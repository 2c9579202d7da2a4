set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $micron}]
set core_y0 [expr {[$core yMin] / $micron}]
set core_x1 [expr {[$core xMax] / $micron}]
set core_y1 [expr {[$core yMax] / $micron}]

# macros by master and instance name
set state_macros {}
set buffer_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {u_state([0-9]+)} [$inst getName] -> index]} {
    lappend state_macros [list $index $inst]
    set state_width [expr {[$master getWidth] / $micron}]
    set state_height [expr {[$master getHeight] / $micron}]
  } elseif {[$master getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {u_buf([0-9]+)} [$inst getName] -> index]} {
    lappend buffer_macros [list $index $inst]
    set buffer_width [expr {[$master getWidth] / $micron}]
    set buffer_height [expr {[$master getHeight] / $micron}]
  }
}
set state_macros [lmap entry [lsort -integer -index 0 $state_macros] { lindex $entry 1 }]
set buffer_macros [lmap entry [lsort -integer -index 0 $buffer_macros] { lindex $entry 1 }]
if {[llength $state_macros] != 6 || [llength $buffer_macros] != 2} {
  utl::error FLW 920 "expected six state and two buffer macros, found [llength $state_macros] and [llength $buffer_macros]"
}

# area of the units that channels B and C hold
set channel_c_units {u_burst_buf u_regfile u_cdc_config u_cdc_status u_core_regs}
set channel_c_area 0.0
set buffer_wrapper_area 0.0
set units [open $::env(PTRK_UNITS)]
gets $units
while {[gets $units line] >= 0} {
  lassign [split $line \t] instance module cells area
  if {$instance in $channel_c_units} {
    set channel_c_area [expr {$channel_c_area + $area}]
  } elseif {[regexp {^u_buf[0-9]+$} $instance]} {
    set buffer_wrapper_area [expr {$buffer_wrapper_area + $area}]
  }
}
close $units
if {$channel_c_area <= 0} {
  utl::error FLW 921 "no unit area for channel C in $::env(PTRK_UNITS)"
}

# Channel B, between the mirrored state row and the buffers, carries the
# buffers' read ports and port 1 of the mirrored state macros, and channel C
# the buffers' write ports and the register file. Together they hold C's
# units and the buffers' wrappers at 40% after the tree, with 20% growth from
# synthesis. B is set by the read pins and C takes the rest of that area.
# Channel A, whose density binds, gets all the height left, so a cut in its
# own units no longer hands a grid step of it to channel C.
set north_margin 14.0
set read_channel 48.3
set core_width [expr {$core_x1 - $core_x0}]
set channel_c [expr {1.2 * ($channel_c_area + $buffer_wrapper_area) / 0.40 / $core_width - $read_channel}]

# top edges of the macros sit 0.8 um above a multiple of 6.9 um
proc macro_top {y} {
  return [expr {round(($y - 0.8) / 6.9) * 6.9 + 0.8}]
}
set row1_y [expr {[macro_top [expr {$core_y1 - $north_margin}]] - $state_height}]
if {$row1_y + $state_height > $core_y1 - $north_margin} {
  set row1_y [expr {$row1_y - 6.9}]
}
set row3_y [expr {[macro_top [expr {$core_y0 + $channel_c + $buffer_height}]] - $buffer_height}]
set row2_y [expr {[macro_top [expr {$row3_y + $buffer_height + $read_channel + $state_height}]] - $state_height}]
if {$row3_y - $core_y0 < 20.0} {
  utl::error FLW 922 [format "channel C is %.1f um high" [expr {$row3_y - $core_y0}]]
}
if {$row1_y - $row2_y - $state_height < 200.0} {
  utl::error FLW 923 [format "channel A is %.1f um high" [expr {$row1_y - $row2_y - $state_height}]]
}

set bands [dict create \
  north [list [expr {$row1_y + $state_height}] $core_y1] \
  row1 [list $row1_y [expr {$row1_y + $state_height}]] \
  a [list [expr {$row2_y + $state_height}] $row1_y] \
  row2 [list $row2_y [expr {$row2_y + $state_height}]] \
  b [list [expr {$row3_y + $buffer_height}] $row2_y] \
  row3 [list $row3_y [expr {$row3_y + $buffer_height}]] \
  c [list $core_y0 $row3_y]]

# Columns: state macros 40 um apart, buffers from the input strip. The state
# rows start 60 um from the west edge, because the configuration, status and
# derotated-symbol wires between the west column and channel A pass through
# that margin of row 2 and need about 135 vertical tracks.
set site 0.46
set state_west_margin 60.0
set state_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend state_x [expr {$core_x0 + ceil(($state_west_margin + $column * ($state_width + 40.0)) / $site) * $site}]
}
set buffer_x [list [expr {$core_x0 + 170.0}] [expr {$core_x0 + 170.0 + $buffer_width + 40.0}]]
