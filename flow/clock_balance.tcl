proc is_gate {inst} {
  expr {[[$inst getMaster] isSequential] && [$inst findITerm GCLK] ne "NULL"}
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal] && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk0 clk1})} {
      return $iterm
    }
  }
  return ""
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

proc clock_name {iterm} {
  set clocks [get_property [get_pins [pin_name $iterm]] clocks]
  expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : ""}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register clock pins below a net, through buffers, not through gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_gate $inst] || [$master isBlock]} continue
    if {[$master isSequential]} {
      lappend found $iterm
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[registers_below [$output getNet]]
    }
  }
  return $found
}

proc group_arrival {net} {
  set arrivals [lmap iterm [registers_below $net] {arrival $iterm}]
  expr {[llength $arrivals] ? [mean $arrivals] : ""}
}

# The target of clk_core is the 90th percentile of its gated groups'
# arrivals. A gated group cannot come earlier than its gate and subtree allow,
# so the free registers and most gates are delayed to it, and only the few
# slowest groups have to move up the tree.
proc clock_target {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_gate $inst] || [clock_name [clock_input $inst]] ne "clk_core"} continue
    set value [group_arrival [[$inst findITerm GCLK] getNet]]
    if {$value ne ""} {
      lappend arrivals $value
    }
  }
  set sorted [lsort -real $arrivals]
  return [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
}

# Each entry is a clock pin and how late its group is: the register tree's
# top buffer for the free registers, each gate for its group, and each macro
# clock pin against the registers of its own wrapper.
proc lateness {target} {
  set block [ord::get_db_block]
  set entries {}
  set top [driver [$block findNet clk_core_root_regs]]
  set free [group_arrival [$block findNet clk_core_root]]
  lappend entries [list [signal_input [$top getInst]] [expr {$free - $target}]]
  foreach inst [$block getInsts] {
    if {![is_gate $inst] || [clock_name [clock_input $inst]] ne "clk_core"} continue
    set value [group_arrival [[$inst findITerm GCLK] getNet]]
    if {$value ne ""} {
      lappend entries [list [clock_input $inst] [expr {$value - $target}]]
    }
  }
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set wrapper [lindex [split [$macro getName] .] 0]
    set arrivals {}
    foreach inst [$block getInsts] {
      if {[string match $wrapper.* [$inst getName]] && [[$inst getMaster] isSequential] && ![is_gate $inst] && ![[$inst getMaster] isBlock]} {
        lappend arrivals [arrival [clock_input $inst]]
      }
    }
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getName] in {clk0 clk1} && [$iterm getNet] ne "NULL" && [clock_name $iterm] ne ""} {
        lappend entries [list $iterm [expr {[arrival $iterm] - [mean $arrivals]}]]
      }
    }
  }
  return $entries
}

# A pin behind a delay cell of this script gets a cell of the delay it needs.
proc retime {iterm late} {
  set net [$iterm getNet]
  set cell [[driver $net] getInst]
  set now [expr {[arrival $iterm] - [arrival [signal_input $cell]]}]
  set wanted [expr {$now - $late}]
  if {$wanted < 0.1} {
    $iterm disconnect
    $iterm connect [[signal_input $cell] getNet]
    return 1
  }
  if {$wanted > [lindex $::tree_delay_cells end]} {
    return 0
  }
  set best ""
  foreach {name delay} $::tree_delay_cells {
    if {$best eq "" || abs($delay - $wanted) < abs($best_delay - $wanted)} {
      set best $name
      set best_delay $delay
    }
  }
  if {$best eq [[$cell getMaster] getName]} {
    return 0
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
  return 1
}

proc behind_delay_cell {iterm} {
  set source [driver [$iterm getNet]]
  expr {$source ne "" && [string match tree_delay_* [[$source getInst] getName]] && [llength [lsearch -all [lmap other [[$iterm getNet] getITerms] {$other isInputSignal}] 1]] == 1}
}

# A late pin moves up its own branch to the first net early enough, but only
# to a driver within 300 um, so that no long wire loads the upper levels.
proc advance {iterm late} {
  if {[behind_delay_cell $iterm]} {
    return [retime $iterm $late]
  }
  set now [arrival $iterm]
  set wanted [expr {$now - $late}]
  set net [$iterm getNet]
  set wire [expr {$now - [arrival [driver $net]]}]
  lassign [$iterm getAvgXY] found x y
  set best ""
  while {1} {
    set source [driver $net]
    if {$source eq "" || [string match *_root_buffer [[$source getInst] getName]]} break
    set net [[signal_input [$source getInst]] getNet]
    set upstream [driver $net]
    if {$upstream eq ""} break
    lassign [[$upstream getInst] getLocation] ux uy
    if {abs($ux - $x) + abs($uy - $y) > $::tree_reach} break
    set best $net
    if {[arrival $upstream] + $wire <= $wanted + $::tree_tolerance} break
  }
  if {$best eq ""} {
    return [branch $iterm $wanted]
  }
  $iterm disconnect
  $iterm connect $best
  return 1
}

# A gate that no net within reach can bring to the target gets a branch of
# its own, a clkbuf_8 halfway along a wire of up to 800 um from the first
# driver early enough. The buffer keeps each half of that wire within what a
# clkbuf_8 and the tree's clkbuf_16 drive inside the slew limit.
proc branch {iterm wanted} {
  if {![is_gate [$iterm getInst]] || [arrival $iterm] - $wanted < $::tree_branch_late} {
    return 0
  }
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  set best ""
  while {1} {
    set source [driver $net]
    if {$source eq "" || [string match *_root_buffer [[$source getInst] getName]]} break
    set net [[signal_input [$source getInst]] getNet]
    set upstream [driver $net]
    if {$upstream eq ""} break
    lassign [[$upstream getInst] getLocation] ux uy
    if {abs($ux - $x) + abs($uy - $y) > $::tree_branch_reach} break
    if {[arrival $upstream] + $::tree_branch_delay <= $wanted + $::tree_tolerance} {
      set best $net
      break
    }
  }
  if {$best eq ""} {
    return 0
  }
  set block [ord::get_db_block]
  set name tree_branch_$::tree_branches
  incr ::tree_branches
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
  set local [odb::dbNet_create $block ${name}_clk]
  $local setSigType CLOCK
  $iterm disconnect
  $iterm connect $local
  [$buffer findITerm X] connect $local
  [$buffer findITerm A] connect $best
  $buffer setLocation [expr {($ux + $x) / 2}] [expr {($uy + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "tree: [pin_name $iterm] on a branch from [pin_name $upstream]"
  return 1
}

# An early pin gets a delay cell in front of it, placed at the pin.
proc pad {iterm late} {
  if {[behind_delay_cell $iterm] && [retime $iterm $late]} {
    return 1
  }
  set best ""
  foreach {name delay} $::tree_delay_cells {
    if {$best eq "" || abs($delay + $late) < abs($best_delay + $late)} {
      set best $name
      set best_delay $delay
    }
  }
  set block [ord::get_db_block]
  set name tree_delay_$::tree_delays
  incr ::tree_delays
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $best] $name]
  set delayed [odb::dbNet_create $block ${name}_clk]
  $delayed setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm X] connect $delayed
  [$buffer findITerm A] connect $source
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

# tree cells left without loads
proc prune {} {
  set block [ord::get_db_block]
  set pruned 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf|tree_delay|tree_leaf|tree_branch|tree_gate)} [$inst getName]] || [[$inst getMaster] isSequential]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net ne "NULL" && [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr pruned
      set again 1
    }
  }
  return $pruned
}

proc is_leaf_sink {iterm} {
  set inst [$iterm getInst]
  expr {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match tree_delay_* [$inst getName]]}
}

# sinks in groups no wider than the span and no larger than the count, by
# halving along the longer side
proc local_groups {sinks span} {
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ($width + $height <= $span && [llength $sinks] <= $::tree_group_sinks)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set middle [expr {[llength $sorted] / 2}]
  set groups {}
  foreach part [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    lappend groups {*}[local_groups [lmap point $part {lindex $point 0}] $span]
  }
  return $groups
}

# A clk_fabric leaf net is split by copies of its own driver, one per group,
# so that its registers keep the builder's depth. clk_fabric is not balanced
# again after the split, and a clkbuf_8 below some of its leaf nets put its
# port registers 0.52 ns from their mean (tree-2).
proc clone_driver {net groups} {
  set block [ord::get_db_block]
  set source [[driver $net] getInst]
  set input [[signal_input $source] getNet]
  set first 1
  foreach group $groups {
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round([mean $xs])}]
    set y [expr {round([mean $ys])}]
    if {$first} {
      $source setLocation $x $y
      set first 0
      continue
    }
    set name tree_leaf_$::tree_leaves
    incr ::tree_leaves
    set buffer [odb::dbInst_create $block [$source getMaster] $name]
    set local [odb::dbNet_create $block ${name}_clk]
    $local setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $local
    }
    [$buffer findITerm X] connect $local
    [$buffer findITerm A] connect $input
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc add_leaf_buffer {net group} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach iterm $group {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set name tree_leaf_$::tree_leaves
  incr ::tree_leaves
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] $name]
  set local [odb::dbNet_create $block ${name}_clk]
  $local setSigType CLOCK
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $local
  }
  [$buffer findITerm X] connect $local
  [$buffer findITerm A] connect $net
  $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  $buffer setPlacementStatus PLACED
}

# Each clock net whose register, gate or macro pins see more than the slew
# limit gets one clkbuf_8 per local group of those pins.
proc split_slow_leaves {} {
  set block [ord::get_db_block]
  set slow 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver $net] eq ""} continue
    set sinks {}
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_leaf_sink $iterm]} {
        lappend sinks $iterm
        set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
      }
    }
    if {$worst <= $::tree_slew} continue
    incr slow
    set groups [local_groups $sinks $::tree_span]
    set source [[driver $net] getInst]
    if {[clock_name [lindex $sinks 0]] eq "clk_fabric" && ![[$source getMaster] isSequential]
        && ![string match *_root_buffer [$source getName]]} {
      clone_driver $net $groups
      incr added [expr {[llength $groups] - 1}]
      continue
    }
    foreach group $groups {
      add_leaf_buffer $net $group
      incr added
    }
  }
  puts [format "tree: %d clock nets over %.2f ns at ss, %d leaf buffers added" $slow $::tree_slew $added]
  estimate_parasitics -placement
}

proc balance {target rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set entries [lateness $target]
    set worst 0
    set changed 0
    foreach entry $entries {
      lassign $entry iterm late
      set worst [expr {max($worst, abs($late))}]
      if {$late > $::tree_tolerance} {
        incr changed [advance $iterm $late]
      } elseif {$late < -$::tree_tolerance} {
        incr changed [pad $iterm $late]
      }
    }
    set pruned [prune]
    puts [format "tree: round %d, %d groups, worst %.3f ns, %d moved or padded, %d cells pruned" $round [llength $entries] $worst $changed $pruned]
    if {!$changed} break
    estimate_parasitics -placement
  }
}

# buffers below a net, or -1 if a gate or macro pin lies below
proc plain_buffers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_gate $inst] || [$master isBlock]} {
      return -1
    }
    if {[$master isSequential]} continue
    incr count
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set below [plain_buffers [$output getNet]]
    if {$below < 0} {
      return -1
    }
    incr count $below
  }
  return $count
}

proc collapse_subtree {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set registers [registers_below $net]
  if {![llength $registers] || [llength $registers] > $::tree_collapse_sinks} {
    return 0
  }
  if {[plain_buffers $net] < 3} {
    return 0
  }
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set name tree_gate_$::tree_gates
  incr ::tree_gates
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  set local [odb::dbNet_create $block ${name}_clk]
  $local setSigType CLOCK
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $local
  }
  [$buffer findITerm X] connect $local
  [$buffer findITerm A] connect $net
  $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  $buffer setPlacementStatus PLACED
  return 1
}

set block [ord::get_db_block]

# builder's latency padding off
# The builder balances every gated subtree of clk_core by delay chains, up to
# seven clkbuf_16 in a row, and pads the free registers to the slowest gate.
# That took insertion to 5.4 ns at ss (route-5), and the 5% derate on it
# costs hold on every path between branches. The chains go, and the groups
# are balanced below instead. clk_fabric keeps the builder's balance, since
# its 23 gates share one channel and its arrivals spread by 0.27 ns at ss.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]] || [clock_name [signal_input $inst]] ne "clk_core"} continue
  set in_net [[signal_input $inst] getNet]
  set out_net [[$inst getFirstOutput] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed
}
puts "tree: $removed delay buffers of the builder removed"
estimate_parasitics -placement

# one buffer below each small gate
# The builder gives every gate an H-tree of its own, three to nine clkbuf_16
# for 14 to 45 registers, which took 686 of its 1,102 buffers on route-7's
# placement. A gate of clk_core with at most 64 registers drives them through
# one clkbuf_16 instead, and the split below divides the groups that are too
# spread for it. clk_fabric keeps the builder's subtrees, since it is not
# balanced again.
set ::tree_collapse_sinks 64
set ::tree_gates 0
set collapsed 0
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [clock_name [clock_input $inst]] ne "clk_core"} continue
  incr collapsed [collapse_subtree $inst]
}
puts "tree: $collapsed gate subtrees of the builder replaced by one buffer, [prune] cells pruned"
estimate_parasitics -placement

# leaf slew and group balance
# A sink within 150 ps at tt sees at most about 0.2 ns at ss, and a clkbuf_8
# keeps that over a group 150 um across. The groups are balanced after the
# split, and split again where moving a pin up its branch made a long wire.
# The last split is not balanced again, and it leaves a group at most one
# clkbuf_8 late.
set ::tree_slew 0.20
set ::tree_span 150000
set ::tree_group_sinks 16
set ::tree_leaves 0
set ::tree_tolerance 0.08
set ::tree_reach 300000
set ::tree_delays 0
set ::tree_branches 0
set ::tree_branch_late 0.25
set ::tree_branch_reach 800000
set ::tree_branch_delay 0.30
# delay cells and their delay at ss into a macro or gate clock pin
set ::tree_delay_cells {
  sky130_fd_sc_hd__clkbuf_2 0.19
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.36
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.50
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.85
}
split_slow_leaves
set target [clock_target]
puts [format "tree: clk_core target %.3f ns at ss" $target]
balance $target 5
split_slow_leaves
balance $target 3
split_slow_leaves

foreach entry [lateness $target] {
  lassign $entry iterm late
  if {abs($late) > $::tree_tolerance} {
    puts [format "tree: %s off by %+.3f ns" [pin_name $iterm] $late]
  }
}
