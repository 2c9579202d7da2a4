set corner $::env(CORNER)
set libs [dict create \
  slow [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
          {*}[glob $::env(KIT_DIR)/*_TT_1p8V_25C.lib]] \
  fast [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
          {*}[glob $::env(KIT_DIR)/*_TT_1p8V_25C_fast.lib]]]
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/ptrk_func.sdc
read_spef $::env(SPEF)

# The chip's own drivers time the ports, so the model leaves out the SDC's
# driving cell, which would otherwise count into every input arc.
set_drive 0 [all_inputs]

# one corner a session, since with both loaded the fast view takes slow arcs
write_timing_model -library_name ptrk_$corner $::env(OUT)/ptrk_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/ptrk.lef
  write_verilog $::env(OUT)/ptrk.v
}
