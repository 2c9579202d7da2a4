source flow/checks.tcl
check_supply_pins
check_supply_grid

# Feed points at the ends of the met5 straps that reach the west or east die
# edge, for the drop analysis. A strap that pdngen cut short inside the die
# gets its supply through the met4 straps only (the northmost VDD strap of
# route-5).
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die_x0 [expr {[[$block getDieArea] xMin] / $micron}]
set die_x1 [expr {[[$block getDieArea] xMax] / $micron}]
set lines {}
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      set inset [expr {([$box yMax] - [$box yMin]) / 2.0 / $micron}]
      if {[$box xMin] / $micron < $die_x0 + 1.0} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {[$box xMin] / $micron + $inset}] $y]
      }
      if {[$box xMax] / $micron > $die_x1 - 1.0} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {[$box xMax] / $micron - $inset}] $y]
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 940 "$name has no met5 straps"
  }
  lappend lines "sources.$name = \[[join $points {, }]\]"
}
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "\[power\]"
puts $sources [join $lines \n]
close $sources
