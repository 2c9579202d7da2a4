source flow/checks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# a port by its plain name, whether the netlist escaped its brackets or not
proc port_named {block name} {
  foreach bterm [$block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  utl::error FLW 962 "no port $name"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a register, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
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

proc is_buffer {inst} {
  return [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]
}

# a buffer beside the port, on the core's edge
proc add_buffer {block name bterm} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A net left without loads goes, and so does its driver once it drives nothing.
proc release {net} {
  if {[llength [loads_of $net]] || [llength [$net getBTerms]]} return
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    release_inst $inst
  }
  odb::dbNet_destroy $net
}

proc release_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  odb::dbInst_destroy $inst
}

# scan flops by domain
set domains [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 960 "[$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
  if {[[$inst findITerm Q] getNet] eq "NULL"} {
    [$inst findITerm Q] connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
}

# A flop whose output feeds only the data input of another flop of its domain
# is followed by that flop in the chain. Synchronizer stages and delay lines
# then share their functional nets with the chain, and no synchronizer first
# stage can end a chain.
proc runs_of {flops} {
  set member [dict create]
  foreach inst $flops {
    dict set member $inst 1
  }
  set next [dict create]
  set taken [dict create]
  foreach inst $flops {
    set loads [loads_of [[$inst findITerm Q] getNet]]
    if {[llength $loads] == 1} {
      set load [lindex $loads 0]
      set follower [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && $follower ne $inst && [dict exists $member $follower]} {
        dict set next $inst $follower
        dict set taken $follower 1
      }
    }
  }
  set runs {}
  set seen [dict create]
  set heads [lmap inst $flops { if {[dict exists $taken $inst]} continue else { set inst } }]
  foreach start [concat $heads $flops] {
    if {[dict exists $seen $start]} continue
    set run {}
    set inst $start
    while {![dict exists $seen $inst]} {
      dict set seen $inst 1
      lappend run $inst
      if {![dict exists $next $inst]} break
      set inst [dict get $next $inst]
    }
    lappend runs $run
  }
  return $runs
}

# Regions that no macro crosses, in the order in which the chains visit them,
# each with its direction of travel. Each region touches the next or is
# reached along a channel, so no link runs over a macro. Over the whole die
# in 20 um bands, about 160 links crossed a macro (run route-7).
source flow/bands.tcl

proc state_gaps {bands band core_x0 core_x1 state_x state_width} {
  lassign [dict get $bands $band] low high
  set edges [list $core_x0]
  foreach x $state_x {
    lappend edges $x [expr {$x + $state_width}]
  }
  lappend edges $core_x1
  set gaps {}
  foreach {left right} $edges {
    lappend gaps [list $left $low $right $high]
  }
  return $gaps
}

lassign [dict get $bands row3] row3_low row3_high
lassign [dict get $bands a] a_low a_high
lassign [dict get $bands north] north_low north_high
lassign [dict get $bands b] b_low b_high
lassign [dict get $bands c] c_low c_high
set buffer0_x1 [expr {[lindex $buffer_x 0] + $buffer_width}]
set buffer1_x1 [expr {[lindex $buffer_x 1] + $buffer_width}]
lassign [state_gaps $bands row2 $core_x0 $core_x1 $state_x $state_width] row2_west row2_corridor1 row2_corridor2 row2_east
lassign [state_gaps $bands row1 $core_x0 $core_x1 $state_x $state_width] row1_west row1_corridor1 row1_corridor2 row1_east
set regions [list \
  [list $core_x0 $row3_low [lindex $buffer_x 0] $row3_high] north \
  [list $core_x0 $b_low $core_x1 $b_high] east \
  [list $buffer1_x1 $row3_low $core_x1 $row3_high] south \
  [list $core_x0 $c_low $core_x1 $c_high] west \
  [list $buffer0_x1 $row3_low [lindex $buffer_x 1] $row3_high] north \
  $row2_west north \
  $row2_corridor1 south \
  $row2_corridor2 north \
  $row2_east south \
  [list $core_x0 $a_low $core_x1 $a_high] west \
  $row1_west north \
  [list $core_x0 $north_low $core_x1 [expr {$north_high + 20.0}]] east \
  $row1_east south \
  $row1_corridor2 north \
  $row1_corridor1 south]

# the region that holds a point, or else the nearest one
proc region_of {regions x y} {
  set best 0
  set best_distance 1e12
  set index 0
  foreach {box direction} $regions {
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
    set distance [expr {$dx + $dy}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Runs in a serpentine of 20 um stripes inside each region, regions in
# order, cut into chains of equal length.
proc chains_of {flops count micron regions} {
  set keyed {}
  foreach run [runs_of $flops] {
    lassign [[lindex $run 0] getLocation] x y
    set x [expr {$x / $micron}]
    set y [expr {$y / $micron}]
    set region [region_of $regions $x $y]
    lassign [lindex $regions [expr {2 * $region}]] x0 y0 x1 y1
    set direction [lindex $regions [expr {2 * $region + 1}]]
    switch $direction {
      north { set along [expr {$y - $y0}]; set across $x }
      south { set along [expr {$y1 - $y}]; set across $x }
      east  { set along [expr {$x - $x0}]; set across $y }
      west  { set along [expr {$x1 - $x}]; set across $y }
    }
    set stripe [expr {int($along / 20.0)}]
    set key [expr {$stripe % 2 ? -$across : $across}]
    lappend keyed [list [expr {$region * 1000 + $stripe}] $key $run]
  }
  set order [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  set target [expr {double([llength $flops]) / $count}]
  set chains {}
  set chain {}
  foreach entry $order {
    set run [lindex $entry 2]
    if {[llength $chain] && [llength $chain] + [llength $run] / 2.0 > $target && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
    lappend chain {*}$run
  }
  lappend chains $chain
  return $chains
}

set scan_enable [[port_named $block scan_en] getNet]

set chains {}
foreach {clock count} {clk_core 8 clk_fabric 1} {
  foreach chain [chains_of [dict get $domains $clock] $count $micron $regions] {
    lappend chains [list $clock $chain]
  }
}
if {[llength $chains] != 9} {
  utl::error FLW 961 "[llength $chains] chains formed, nine expected"
}

# stitch, with a buffer between each chain end and its ports
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry clock flops
  set first [lindex $flops 0]
  set last [lindex $flops end]

  set in_port [port_named $block "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  set loads [loads_of $in_net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set in_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  } else {
    set buffer [add_buffer $block "scan_in_buffer_$index" $in_port]
    [$buffer findITerm A] connect $in_net
    set in_net [odb::dbNet_create $block "scan_in_chain_$index"]
    [$buffer findITerm X] connect $in_net
  }
  [$first findITerm SCD] connect $in_net

  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    [$inst findITerm SCD] connect [[$previous findITerm Q] getNet]
  }

  set out_port [port_named $block "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    release $old_net
  } else {
    if {$driver ne "NULL"} {
      set old_inst [$driver getInst]
      $driver disconnect
      release_inst $old_inst
    }
    set buffer [add_buffer $block "scan_out_buffer_$index" $out_port]
    [$buffer findITerm X] connect $out_net
    set input [$buffer findITerm A]
  }

  # A last stage beside the port ends the chain, so that the path to the port
  # is short in every mode wherever the chain ends. Its data and scan inputs
  # both take the chain, and its clock comes straight from the clock port.
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_1] "scan_out_stage_$index"]
  set port_box [$out_port getBBox]
  set core [$block getCoreArea]
  $stage setLocation [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}] [$core yMin]
  $stage setPlacementStatus PLACED
  [$stage findITerm D] connect [[$last findITerm Q] getNet]
  [$stage findITerm SCD] connect [[$last findITerm Q] getNet]
  [$stage findITerm SCE] connect $scan_enable
  [$stage findITerm CLK] connect [[port_named $block $clock] getNet]
  set stage_net [odb::dbNet_create $block "scan_out_chain_$index"]
  [$stage findITerm Q] connect $stage_net
  $input connect $stage_net
  lappend flops $stage

  puts $listing "chain $index $clock [llength $flops]"
  foreach inst $flops {
    puts $listing [$inst getName]
  }
  puts "scan: chain $index on $clock, [llength $flops] flops"
  incr index
}
close $listing

check_supply_pins
check_constrained
