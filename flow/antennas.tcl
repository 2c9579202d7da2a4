set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty -corner slow $::env(PTRK_KIT_DIR)/${macro}_TT_1p8V_25C.lib
  read_liberty -corner fast $::env(PTRK_KIT_DIR)/${macro}_TT_1p8V_25C_fast.lib
}
read_db $::env(ROUTED_ODB)
source flow/padding.tcl
read_sdc $::env(ROUTED_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
set out $::env(OUT)

check_antennas -report_file $out/antennas_before.log
repair_antennas
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *diode* [[$inst getMaster] getName]]} {
    incr diodes
  }
}
puts "antennas: $diodes diodes"

# The router starts again from its first pass over the routed block. A pin
# beside a new diode can lose its access point (DRT-1231), so that net loses
# its wires and the route starts over.
set cleared {}
while {[catch {detailed_route -droute_end_iter 4 -output_drc $out/route_drc.rpt -verbose 1} message]} {
  set pin ""
  set listing [open $::env(LOG)]
  foreach {- found} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $listing]] {
    if {$found ni $cleared} {
      set pin $found
    }
  }
  close $listing
  if {$pin eq "" || [llength $cleared] >= 5} {
    error $message
  }
  lappend cleared $pin
  set split [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "antennas: wires taken off [$net getName] for $pin"
}

check_antennas -report_file $out/antennas_after.log
write_db $out/5_2_route.odb
