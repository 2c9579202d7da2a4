read_db $::env(ROUTED_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# The router keeps every wire it finds and starts its passes from the
# markers that the routed database still has, so the passes below go on
# where the flow's detailed route stopped.
# A pin whose access points the existing wires cover stops the router
# (DRT-1231). Its net loses its wires, and the route starts again.
set cleared_pins {}
while {[catch {detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -output_drc $out/route_drc.rpt -verbose 1} message]} {
  set pin ""
  set listing [open $::env(LOG)]
  foreach {- found} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $listing]] {
    set pin $found
  }
  close $listing
  if {$pin eq "" || $pin in $cleared_pins || [llength $cleared_pins] >= 5} {
    error $message
  }
  lappend cleared_pins $pin
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error $message
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error $message
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "passes: wires taken off [$net getName] for $pin, which had no access point"
}

write_db $out/5_2_route.odb
