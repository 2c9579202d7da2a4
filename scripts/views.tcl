set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)

set libs [dict create \
  slow [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
          {*}[glob $::env(KIT_DIR)/*_TT_1p8V_25C.lib]] \
  fast [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
          {*}[glob $::env(KIT_DIR)/*_TT_1p8V_25C_fast.lib]]]
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
read_db $::env(ODB)

# The port budgets count from a register chosen by its clock arrival, so the
# parasitics are read before the constraints.
read_spef $::env(SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc constraints/ptrk_$mode.sdc

# Constraints as read, with the reference registers resolved. The macros'
# derate names the slow corner's library, so it is widened to any library to
# serve at the fast corner too.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $out/ptrk_$mode.sdc
  set file [open $out/ptrk_$mode.sdc]
  set constraints [read $file]
  close $file
  regsub -all {(get_lib_cells \{)[^/\}]+/} $constraints {\1*/} constraints
  set file [open $out/ptrk_$mode.sdc w]
  puts -nonewline $file $constraints
  close $file
}

# The chip's own drivers and loads time the ports, so the model leaves out
# the SDC's driving cell and load, which would otherwise count into every
# arc. The parasitics are read again because their reduction keeps the load
# of the first reading.
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
read_spef $::env(SPEF)

# one corner a session, since with both loaded the fast view takes slow arcs
write_timing_model -library_name ptrk_${mode}_$corner $out/ptrk_${mode}_$corner.lib

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/ptrk.lef
}
