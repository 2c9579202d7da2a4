read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDefUnits]
set die [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    utl::error FLW 940 "port [$bterm getName] has no pin"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } else {
    utl::error FLW 941 "port [$bterm getName] is not on the die edge"
  }
  lappend rows [list $edge $along [string map {\\ {}} [$bterm getName]] [[$box getTechLayer] getName] $x $y]
}

# each edge from its low end, west and east from the south, south and north from the west
set out [open $::env(OUT) w]
puts $out "# written by scripts/pin_order.tcl from $::env(ODB)"
puts $out [format "# die %.2f x %.2f um" [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]
puts $out [format "%-6s %5s  %-20s %-5s %10s %10s" edge order pin layer "x um" "y um"]
foreach edge {west east south north} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $out [format "%-6s %5d  %-20s %-5s %10.3f %10.3f" $edge $order $name $layer $x $y]
    incr order
  }
}
close $out
puts "pin_order: [llength $rows] ports written to $::env(OUT)"
