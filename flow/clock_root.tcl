source flow/legalize.tcl

# clock port buffers
# Each clock port drives one clkbuf_16 at the core edge beside it, so that the
# port's weak driver sees a short net and the tree starts at the edge. With the
# tree's root wire on the port, the port alone took 1.28 ns (route-2).
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

foreach clock {clk_core clk_fabric} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set root_net [odb::dbNet_create $block ${clock}_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }

  set buffer [odb::dbInst_create $block $buffer_master ${clock}_root_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $root_net

  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock_root: $clock drives [$buffer getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# clock gates at their registers
# The placer puts a gate near its enable logic, up to 400 um from the
# registers it drives, and the gate's own subtree then spans that distance.
# Each gate goes to the centre of its registers so that the subtrees below
# the gates are short and alike (tree-2).
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm GCLK] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  incr moved
}
puts "clock_root: $moved clock gates moved to their registers"

detailed_placement
check_placement
