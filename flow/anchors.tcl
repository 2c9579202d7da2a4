set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "no macro $name"
  }
  return [$inst getBBox]
}

proc registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 991 "no register matches $pattern"
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Packs the registers into the free sites of the rows inside a box, from the
# corner given by the two directions, and fixes them there for global
# placement. Taps and macros are the only cells placed at this point.
proc anchor {insts box x_dir y_dir} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
    if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
    lappend rows [list [$row_box yMin] $row]
  }
  set rows [lsort -integer -index 0 -[expr {$y_dir > 0 ? "increasing" : "decreasing"}] $rows]

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set inst_box [$inst getBBox]
    if {[$inst_box xMax] <= $x0 || [$inst_box xMin] >= $x1 || [$inst_box yMax] <= $y0 || [$inst_box yMin] >= $y1} continue
    lappend fixed [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
  }

  set queue $insts
  foreach entry $rows {
    if {![llength $queue]} break
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set low [expr {max($x0, [$row_box xMin])}]
    set high [expr {min($x1, [$row_box xMax])}]
    set low [expr {[$row_box xMin] + (($low - [$row_box xMin] + $site - 1) / $site) * $site}]
    set high [expr {[$row_box xMin] + (($high - [$row_box xMin]) / $site) * $site}]
    set taken [lmap cell $fixed {
      if {[lindex $cell 3] <= [$row_box yMin] || [lindex $cell 1] >= [$row_box yMax]} continue
      list [lindex $cell 0] [lindex $cell 2]
    }]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      set x [expr {$x_dir > 0 ? $low : $high - $width}]
      set placed 0
      while {$x >= $low && $x + $width <= $high} {
        set clash ""
        foreach span $taken {
          if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
            set clash $span
            break
          }
        }
        if {$clash eq ""} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$row_box yMin]
          $inst setPlacementStatus FIRM
          lappend taken [list $x [expr {$x + $width}]]
          set placed 1
          break
        }
        if {$x_dir > 0} {
          set x [expr {[lindex $clash 1] + ($site - ([lindex $clash 1] - [$row_box xMin]) % $site) % $site}]
        } else {
          set x [expr {[lindex $clash 0] - $width - (([lindex $clash 0] - $width - [$row_box xMin]) % $site)}]
        }
      }
      if {!$placed} break
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue]} {
    utl::error FLW 992 "[llength $queue] registers found no site in [lmap v $box {format %.2f [expr {$v / double([[ord::get_db_block] getDbUnitsPerMicron])}]}]"
  }
  return [llength $insts]
}

set state3 [macro_box u_state3.u_sram]
set state4 [macro_box u_state4.u_sram]
set state5 [macro_box u_state5.u_sram]
set buffer0 [macro_box u_buf0.u_sram]
set buffer1 [macro_box u_buf1.u_sram]

# Port-1 read data of the mirrored row leave their macros on the south edge
# and go north to the expiry scan. Their capture registers stand at the foot
# of a gap beside each macro, so that the wires and the repeaters that they
# get follow the gap. Placed freely, the registers of u_state5 went north of
# their macro, and 26 of these nets were routed over u_state4 and u_state5
# (route-9b).
set count [anchor [registers u_state4.rdata1*] \
  [list [$state3 xMax] [$state4 yMin] [$state4 xMin] [$state4 yMax]] 1 1]
incr count [anchor [registers u_state5.rdata1*] \
  [list [$state5 xMax] [$state5 yMin] [$core xMax] [$state5 yMax]] 1 1]

# Derotated symbols go from channel A down the gap east of u_state4, across
# channel B and down the gap between the buffers to their write ports. The
# rotator's output registers stand in channel A at the head of that path,
# and the write-data registers of the burst buffers at its foot in channel C.
# Placed freely, both went to channel C beside the write pins, and the
# rotator's last stages were split across rows 2 and 3 (route-10).
incr count [anchor [registers u_derotator.u_rotator.out_*] \
  [list [$state4 xMax] [$state4 yMax] [$state5 xMin] [expr {[$state4 yMax] + int(50 * $micron)}]] 1 1]
incr count [anchor [registers u_burst_buf.buf_write_data*] \
  [list [$buffer0 xMax] [$core yMin] [$buffer1 xMin] [$buffer0 yMin]] 1 1]
puts "anchors: $count registers fixed for global placement"
