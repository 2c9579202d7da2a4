# Antennas of the changed nets. Each net that the checker fails gets a diode
# beside every input pin, the macros' among them, and is routed again, for
# up to three rounds, since a rerouted net can break the rule anew. Diodes
# take free sites first, like the new flops, and the legalizer moves only
# the small gates that make room for them.
set change [file rootname [file tail $::env(ECO_CHANGE)]]
set diodes 0
foreach round {1 2 3} {
  set failing {}
  dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[check_antennas -net $name] > 0} {
      lappend failing $net
    }
  }
  puts "eco: antenna round $round, [llength $failing] changed nets break the rule"
  if {![llength $failing]} break

  global_route -start_incremental
  set placed {}
  set displaced {}
  foreach net $failing {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "DIODE"} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set diode [new_cell diode_2 ${change}_antenna_$diodes [list DIODE $net]]
      incr diodes
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend displaced {*}[make_room $diode]
      lappend placed $diode
    }
  }

  foreach filler [$block getInsts] {
    if {![string match sky130_fd_sc_hd__fill_* [[$filler getMaster] getName]]} continue
    set box [$filler getBBox]
    foreach inst $placed {
      set near [$inst getBBox]
      if {[$box xMax] > [$near xMin] - $half_width / 5 && [$box xMin] < [$near xMax] + $half_width / 5
          && [$box yMax] > [$near yMin] - $half_height / 4 && [$box yMin] < [$near yMax] + $half_height / 4} {
        odb::dbInst_destroy $filler
        incr removed
        break
      }
    }
  }
  set places [dict create]
  foreach inst $displaced {
    dict set places $inst [$inst getLocation]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $places $inst]} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {100 40}
  foreach inst [concat $locked $placed] {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved [count_moved]
  global_connect

  global_route -end_incremental -allow_congestion
  set again $failing
  dict for {inst location} $places {
    if {[$inst getLocation] ne $location} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend again [$iterm getNet]
        }
      }
    }
  }
  foreach net [lsort -unique $again] {
    if {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      incr rerouted
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_changed
}
puts "eco: $diodes diodes on the changed nets"
