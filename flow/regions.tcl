source flow/bands.tcl

# The units of the west column, channel B and channel C, held south of row 2.
# With channel C emptied of the register file, global placement pulled the
# derotator towards the buffers' write pins and split its rotator across rows
# 2 and 3 (run route-8). The placer keeps every other cell out of the region,
# so it also holds channel A's units north of it. The capture registers of
# port 1 of the mirrored state row stay at their pins in channel B. The
# region is taken off before the first legalization (flow/legalize.tcl).
set south_units {u_burst_buf u_regfile u_cdc_config u_cdc_status u_core_reset u_fabric_reset u_buf0 u_buf1}
set south_registers {u_state[0-9].rdata1*}

# Gates carry no unit after flattening, so each joins the unit of the first
# named register whose fan-in cone reaches it. Scan, reset and clock pins are
# not followed.
set unit_of [dict create]
set front {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(u_[a-z_0-9]+)[./]} [$inst getName] -> unit]} {
    dict set unit_of $inst $unit
    lappend front $inst
  }
}
set skip_pins {SCD SCE RESET_B SET_B CLK GATE}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in $skip_pins} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {![dict exists $unit_of $source] && ![[$source getMaster] isBlock] && [[$source getMaster] getType] eq "CORE"} {
        dict set unit_of $source $unit
        lappend next $source
      }
    }
  }
  set front $next
}

# The region is the free part of the bands south of row 2: channel C, the
# west strip, the gap and east margin of row 3, and channel B. Over a macro it
# would let the placer put its cells there.
lassign [dict get $bands b] b_low b_high
lassign [dict get $bands row3] row3_low row3_high
lassign [dict get $bands c] c_low c_high
set buffer0_x1 [expr {[lindex $buffer_x 0] + $buffer_width}]
set buffer1_x1 [expr {[lindex $buffer_x 1] + $buffer_width}]
set region [odb::dbRegion_create $block south_units]
$region setRegionType INCLUSIVE
foreach box [list \
  [list $core_x0 $c_low $core_x1 $c_high] \
  [list $core_x0 $row3_low [lindex $buffer_x 0] $row3_high] \
  [list $buffer0_x1 $row3_low [lindex $buffer_x 1] $row3_high] \
  [list $buffer1_x1 $row3_low $core_x1 $row3_high] \
  [list $core_x0 $b_low $core_x1 $b_high]] {
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y0 * $micron)}] [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}]
}
set group [odb::dbGroup_create $region south_units]
set members 0
set member_area 0.0
dict for {inst unit} $unit_of {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {$unit ni $south_units && !([string match $south_registers [$inst getName]] && [[$inst getMaster] isSequential])} continue
  $group addInst $inst
  incr members
  set master [$inst getMaster]
  set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
puts [format "regions: %d cells of the south units (%.0f um2) held south of row 2" $members $member_area]
