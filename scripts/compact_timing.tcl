# placed against unplaced register-to-register delay of channel A's units,
# with those units held to channel A by a placement region
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(KIT_DIR)/*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc constraints/ptrk_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set timing_driven [expr {[info exists ::env(TIMING_DRIVEN)] && $::env(TIMING_DRIVEN)}]

# units by register name, first match wins
set units {
  engine      {^u_context\.g_one_engine\.}
  context     {^u_context\.}
  input       {^u_input\.}
  timing_nco  {^u_timing_nco\.}
  farrow      {^u_farrow\.}
  nco         {^u_nco\.}
  derotator   {^u_derotator\.}
  pilot_corr  {^u_pilot_corr\.}
  output      {^u_output\.}
}
# The port-0 data and capture registers of the state wrappers face channel A
# and go with its units. Their address, select and write-enable registers and
# port 1 stay outside, at the macros' west edges and in channel B.
set region_only {^u_state[0-9]\.(data0|rdata0|read0_pending|u_capture0_gate|u_write_gate)}

proc unit_of {name} {
  foreach {unit pattern} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  if {[regexp $::region_only $name]} {
    return state
  }
  if {[string match u_* $name]} {
    return other
  }
  return ""
}

# worst register-to-register path into each D pin of the units
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
  if {![string match sky130_sram_* [get_property $cell ref_name]]} {
    lappend flops $cell
  }
}
set endpoint_unit [dict create]
set endpoints {}
foreach cell $flops {
  set unit [unit_of [get_full_name $cell]]
  if {$unit in {"" other state}} continue
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict set endpoint_unit [get_full_name $pin] $unit
      lappend endpoints $pin
    }
  }
}

proc endpoint_table {} {
  set table [dict create]
  foreach path [find_timing_paths -path_delay max -from $::flops -to $::endpoints \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set arrival [expr {[$path data_arrival_time] * 1e9}]
    dict set table $end [list $arrival [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  return $table
}

# cells on the worst path into one endpoint, the launching flop left out
proc logic_depth {end} {
  set path [find_timing_paths -path_delay max -from $::flops -to [get_pins $end] -group_path_count 1]
  set depth -1
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  return $depth
}

proc unit_worst {table} {
  set worst [dict create]
  dict for {end entry} $table {
    set unit [dict get $::endpoint_unit $end]
    if {![dict exists $worst $unit] || [lindex $entry 1] < [lindex [dict get $worst $unit] 2]} {
      dict set worst $unit [list $end {*}$entry]
    }
  }
  return $worst
}

# unplaced, with neither wire load nor parasitics
set unplaced [endpoint_table]
set unplaced_worst [unit_worst $unplaced]
set unplaced_depth [dict create]
dict for {unit entry} $unplaced_worst {
  dict set unplaced_depth $unit [logic_depth [lindex $entry 0]]
}
puts "unplaced: [dict size $unplaced] endpoints"

# every cell takes the unit of the nearest register that it feeds
set queue {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    set cell_unit($inst) $unit
    lappend queue $inst
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[info exists cell_unit($source)] || [$source isFixed]} continue
    set cell_unit($source) $cell_unit($inst)
    lappend queue $source
  }
}

# channel A between the state rows, found from the macros
set core [$block getCoreArea]
set row1_bottom [$core yMax]
set row2_top [$core yMin]
set row2_bottom [$core yMax]
set buffer_top [$core yMin]
set row2 {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match u_buf* [$inst getName]]} {
    set buffer_top [expr {max($buffer_top, [$box yMax])}]
  }
  if {![regexp {^u_state([0-9])\.} [$inst getName] -> index]} continue
  if {$index < 3} {
    set row1_bottom [expr {min($row1_bottom, [$box yMin])}]
  } else {
    set row2_top [expr {max($row2_top, [$box yMax])}]
    set row2_bottom [expr {min($row2_bottom, [$box yMin])}]
    lappend row2 $inst
  }
}

# cell area of the region
set region_area 0.0
set unit_area [dict create]
set unassigned 0
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  if {![info exists cell_unit($inst)]} {
    incr unassigned
    continue
  }
  set unit $cell_unit($inst)
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $micron / $micron}]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  if {$unit ne "other"} {
    set region_area [expr {$region_area + $area}]
  }
}
set width [expr {([$core xMax] - [$core xMin]) / $micron}]

# With CHANNEL_DENSITY set, the mirrored state row moves south by whole rows
# until channel A holds its units at that density. The rows come from
# channel B, whose units are not measured here.
set rows_added 0
if {[info exists ::env(CHANNEL_DENSITY)]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set height [expr {($row1_bottom - $row2_top) / $micron}]
  set needed [expr {$region_area / $::env(CHANNEL_DENSITY) / $width}]
  set rows_added [expr {max(0, int(ceil(($needed - $height) * $micron / $row_height)))}]
  if {$rows_added * $row_height > $row2_bottom - $buffer_top} {
    utl::error FLW 930 "channel B has no room for $rows_added more rows in channel A"
  }
  foreach inst $row2 {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $rows_added * $row_height}]
    $inst setPlacementStatus $status
  }
  set row2_top [expr {$row2_top - $rows_added * $row_height}]
}

set region [odb::dbRegion_create $block channel_a]
odb::dbBox_create $region [$core xMin] $row2_top [$core xMax] $row1_bottom
set group [odb::dbGroup_create $region channel_a]
foreach inst [$block getInsts] {
  if {[info exists cell_unit($inst)] && $cell_unit($inst) ne "other"} {
    $group addInst $inst
  }
}
set channel_area [expr {$width * ($row1_bottom - $row2_top) / $micron}]
set channel_line [format "channel A %.1f to %.1f um (%d rows added), %.0f um2 of cells in %.0f um2 (%.1f%%), %d cells of no unit" \
  [expr {$row2_top / $micron}] [expr {$row1_bottom / $micron}] $rows_added $region_area $channel_area \
  [expr {100.0 * $region_area / $channel_area}] $unassigned]
puts $channel_line

# The placer subtracts the blocked share of every density cap on the die
# from the region's free area, which then cannot hold the units. The caps are
# lifted, so the other units may also fill the corridors here.
foreach blockage [$block getBlockages] {
  $blockage setMaxDensity 100
}

# global placement as in the flow, buffers kept
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set place_args {-density 0.68 -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05}
if {$timing_driven} {
  lappend place_args -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$place_args
estimate_parasitics -placement
set raw_worst [unit_worst [endpoint_table]]

# The flow's placed figure follows its buffering and sizing for slew and
# capacitance, without which the unbuffered fanout of a few enables swamps
# the wire delay. Setup repair waits for the tree.
repair_design
estimate_parasitics -placement
if {[info exists ::env(OUT_ODB)]} {
  write_db $::env(OUT_ODB)
}
set placed [endpoint_table]
set placed_worst [unit_worst $placed]
puts "placed: [dict size $placed] endpoints"

# flop spread by unit, 10th to 90th percentile
proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [expr {[lindex $values [expr {int(0.9 * ($count - 1))}]] - [lindex $values [expr {int(0.1 * ($count - 1))}]]}]
}
set flop_x [dict create]
set flop_y [dict create]
foreach cell $flops {
  set inst [sta::sta_to_db_inst $cell]
  set unit [unit_of [$inst getName]]
  if {$unit in {"" other state}} continue
  set box [$inst getBBox]
  dict lappend flop_x $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  dict lappend flop_y $unit [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# per unit
set target -0.6
set report [open $::env(REPORT) w]
puts $report "written by scripts/compact_timing.tcl from $::env(ODB), timing-driven $timing_driven"
puts $report $channel_line
puts $report ""
puts $report [format "%-11s %9s %8s %8s %6s %8s %8s %8s %6s %6s %6s %8s %8s %8s  %s" \
  unit "area um2" "x90-x10" "y90-y10" depth "unpl ns" "raw ns" "pl ns" ratio "r p90" "r max" "unpl sl" "need sl" "unit sl" "worst placed path"]
foreach {unit pattern} $units {
  if {![dict exists $placed_worst $unit]} {
    puts $report [format "%-11s no placed register-to-register path" $unit]
    continue
  }
  lassign [dict get $placed_worst $unit] end placed_arrival placed_slack start
  lassign [dict get $unplaced $end] unplaced_arrival
  set depth [logic_depth $end]
  set ratio [expr {$placed_arrival / $unplaced_arrival}]
  set required [expr {$placed_arrival + $placed_slack}]

  # ratios of the unit's long paths, those that use half the cycle unplaced
  set ratios {}
  dict for {other entry} $placed {
    if {[dict get $endpoint_unit $other] ne $unit || ![dict exists $unplaced $other]} continue
    set before [lindex [dict get $unplaced $other] 0]
    if {$before >= $required / 2.0} {
      lappend ratios [expr {[lindex $entry 0] / $before}]
    }
  }
  set ratios [lsort -real $ratios]
  set high [lindex $ratios end]
  set p90 [lindex $ratios [expr {int(0.9 * ([llength $ratios] - 1))}]]

  # slack before placement that leaves the target after it, at this ratio
  set needed [expr {$required - ($required - $target) / $ratio}]
  set unit_slack [lindex [dict get $unplaced_worst $unit] 2]
  puts $report [format "%-11s %9.0f %8.0f %8.0f %6d %8.2f %8.2f %8.2f %6.2f %6.2f %6.2f %8.2f %8.2f %8.2f  %s -> %s (%.2f ns placed)" \
    $unit [dict get $unit_area $unit] [spread [dict get $flop_x $unit]] [spread [dict get $flop_y $unit]] \
    $depth $unplaced_arrival [lindex [dict get $raw_worst $unit] 1] $placed_arrival $ratio $p90 $high \
    [expr {$required - $unplaced_arrival}] $needed $unit_slack $start $end $placed_slack]
}
puts $report ""
puts $report "worst unplaced path by unit"
dict for {unit entry} $unplaced_worst {
  lassign $entry end arrival slack start
  puts $report [format "%-11s %6.2f ns arrival %6.2f ns slack, %d cells  %s -> %s" $unit $arrival $slack [dict get $unplaced_depth $unit] $start $end]
}

# whole design after the buffering, as in the flow's placed report
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
puts $report ""
puts $report [format "worst setup slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "total negative slack %.1f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "standard cells %.0f um2, taps left out" $cell_area]
close $report
