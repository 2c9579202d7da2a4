# dark time above 2^20 symbols, from the registered elapsed time
proc elapsed {bit} {
  return [pin_net [register u_context.elapsed $bit] Q]
}

set none {}
foreach {index first} {0 0 1 4 2 8 3 12 4 16} {
  set net [new_net eco1_net_low_none_$index]
  new_cell nor4_1 eco1_low_none_$index [list A [elapsed $first] B [elapsed [expr {$first + 1}]] C [elapsed [expr {$first + 2}]] D [elapsed [expr {$first + 3}]] Y $net]
  lappend none $net
}
set low_none [new_net eco1_net_low_none]
new_cell and4_1 eco1_low_none [list A [lindex $none 0] B [lindex $none 1] C [lindex $none 2] D [lindex $none 3] X $low_none]
set low [new_net eco1_net_low_any]
new_cell nand2_1 eco1_low_any [list A $low_none B [lindex $none 4] Y $low]

set high_none_0 [new_net eco1_net_high_none_0]
new_cell nor4_1 eco1_high_none_0 [list A [elapsed 21] B [elapsed 22] C [elapsed 23] D [elapsed 24] Y $high_none_0]
set high_none_1 [new_net eco1_net_high_none_1]
new_cell nor4_1 eco1_high_none_1 [list A [elapsed 25] B [elapsed 26] C [elapsed 27] D [elapsed 28] Y $high_none_1]
set high_none_2 [new_net eco1_net_high_none_2]
new_cell nor2_1 eco1_high_none_2 [list A [elapsed 29] B [elapsed 30] Y $high_none_2]
set high [new_net eco1_net_high_any]
new_cell nand3_1 eco1_high_any [list A $high_none_0 B $high_none_1 C $high_none_2 Y $high]

set dark_short [new_net eco1_net_dark_short]
new_cell a21oi_1 eco1_dark_short [list A1 [elapsed 20] A2 $low B1 $high Y $dark_short]

# cycle 4 of an accepted switch, with no strobe and a restored state
proc cycle {bit} {
  return [pin_net [register u_context.switch_cycle $bit] Q]
}

set idle_0 [new_net eco1_net_cycle4_0]
new_cell nor4_1 eco1_cycle4_0 [list A [cycle 0] B [cycle 1] C [cycle 3] D [cycle 4] Y $idle_0]
set idle_1 [new_net eco1_net_cycle4_1]
new_cell nor4_1 eco1_cycle4_1 [list A [cycle 5] B [cycle 6] C [pin_net u_input.strobe_valid_reg Q] D [pin_net u_context.hold_acq_reg Q] Y $idle_1]

# Synthesis merged switch_accept into burst_live, which loads the same
# acceptance at every strobe and keeps it until the next.
set not_cycle4 [new_net eco1_net_not_cycle4]
new_cell nand4_1 eco1_not_cycle4 [list A $idle_0 B $idle_1 C [cycle 2] D [pin_net u_context.burst_live_reg Q] Y $not_cycle4]
set dark_reset [new_net eco1_net_dark_reset]
new_cell nor2_2 eco1_dark_reset [list A $not_cycle4 B $dark_short Y $dark_reset]

# covariances from the acquisition values, one buffer per matrix entry
set fields {
  carrier_p11 72  config_carrier_p11_acq
  carrier_p12 86  {}
  carrier_p22 100 config_carrier_p22_acq
  timing_p11  114 config_timing_p11_acq
  timing_p12  128 {}
  timing_p22  142 config_timing_p22_acq
}
foreach {field offset acquisition} $fields {
  set select [new_net eco1_net_dark_reset_$field]
  new_cell buf_2 eco1_dark_reset_$field [list A $dark_reset X $select]
  for {set bit 0} {$bit < 14} {incr bit} {
    set flop [inst_named [register u_context.captured_word [expr {$offset + $bit}]]]
    set old [[$flop findITerm D] getNet]
    set new [new_net eco1_net_${field}_$bit]
    if {$acquisition eq ""} {
      new_cell and2b_1 eco1_${field}_$bit [list A_N $select B $old X $new]
    } else {
      set value [pin_net [register u_core_regs.$acquisition $bit] Q]
      new_cell mux2_1 eco1_${field}_$bit [list A0 $old A1 $value S $select X $new]
    }
    connect $flop D $new
  }
}

# The reset loads the covariance registers through their clock gates, and it
# takes the place of the covariance predict that cycle 3 asked for.
foreach gate {u_context.u_carrier_cov_gate u_context.u_timing_cov_gate} {
  set cell [inst_named $gate.u_gate]
  set enable [[$cell findITerm GATE] getNet]
  set new [new_net ${gate}_eco1_enable]
  new_cell or2_1 [string map {. _} $gate]_eco1_enable [list A $enable B $dark_reset X $new]
  connect $cell GATE $new
}

set pending [inst_named {u_context.g_jobs\[0\].cov_pending_reg}]
set old [[$pending findITerm D] getNet]
set new [new_net eco1_net_cov_pending]
new_cell and2b_1 eco1_cov_pending [list A_N $dark_reset B $old X $new]
connect $pending D $new
