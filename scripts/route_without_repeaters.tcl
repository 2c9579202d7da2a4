set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(PTRK_KIT_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# the repeaters that repair_design puts along long wires
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^wire[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  utl::error FLW 995 "no long-wire repeater in $::env(ODB)"
}
puts "repeaters: [llength $names] removed"
remove_buffers {*}$names

source flow/route_layers.tcl
global_route -congestion_iterations 15 -allow_congestion -verbose
