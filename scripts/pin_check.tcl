read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDefUnits]
set die [$block getDieArea]

set misses 0
proc miss {text} {
  puts "MISS  $text"
  incr ::misses
}

# base pin order
set expected [dict create]
set listing [open $::env(PINS)]
while {[gets $listing line] >= 0} {
  if {[regexp {^# die (\S+) x (\S+) um} $line -> width height]} {
    set outline "$width x $height"
  } elseif {[regexp {^(west|east|south|north) +[0-9]+ +(\S+) +(\S+) +(\S+) +(\S+)$} $line -> edge name layer x y]} {
    dict set expected $name [list $layer $x $y]
  }
}
close $listing
if {![info exists outline] || ![dict size $expected]} {
  miss "no die or no pins in $::env(PINS)"
}

set found [format "%.2f x %.2f" [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]
if {[info exists outline] && $found ne $outline} {
  miss "die $found um, pin order $outline um"
}

# every signal port at its place in the base order
set seen [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$bterm getName]]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    miss "$name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]]
  set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  set place [list [[$box getTechLayer] getName] $x $y]
  dict set seen $name 1
  if {![dict exists $expected $name]} {
    miss "$name is not in the pin order"
  } elseif {[dict get $expected $name] ne $place} {
    miss "$name at $place, pin order [dict get $expected $name]"
  }
}
foreach name [dict keys $expected] {
  if {![dict exists $seen $name]} {
    miss "$name of the pin order is not a port"
  }
}

if {$misses} {
  puts "PIN CHECK FAILED: $misses misses"
  exit 1
}
puts "PIN CHECK PASSED: [dict size $seen] ports as in $::env(PINS)"
