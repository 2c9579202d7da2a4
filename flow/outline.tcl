# cell and macro area of the synthesized netlist
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# width from the buffer row: input strip, two buffers, gap, east margin
set buffer_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_buf[0-9]} [$inst getName]]} {
    set buffer_width [expr {max($buffer_width, [[$inst getMaster] getWidth] / $micron)}]
  }
}
if {$buffer_width == 0.0} {
  utl::error FLW 901 "no burst buffer macro found"
}
set site_width 0.46
set row_height 2.72
set core_width [expr {170.0 + 2 * $buffer_width + 40.0 + 43.8}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# The height is fixed at RTL freeze: 618 rows give 48% of the area beside the
# macros to the frozen netlist (synth-8, 483,086 um2 of cells).
set core_height [expr {618 * $row_height}]
set aspect [expr {max($core_height / $core_width, $core_width / $core_height)}]
if {$aspect > 1.4} {
  utl::error FLW 902 [format "aspect ratio %.3f is over 1.4" $aspect]
}

# about 10 um around the core, on the site and row grid
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0.0 0.0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]]

set start [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell area       %10.1f um2" $cell_area]
puts $report [format "macro area      %10.1f um2" $macro_area]
puts $report [format "core            %.2f x %.2f um" $core_width $core_height]
puts $report [format "aspect          %.3f" $aspect]
puts $report [format "utilization     %.4f" $start]
close $report
puts [format "outline: %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.4f" \
  $core_width $core_height $cell_area $macro_area $start]
