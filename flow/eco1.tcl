# Each decode sits at the middle of the registers it reads. A register far
# from its decode, or one whose output already runs far, drives the decode
# through a buffer of its own placed beside it, so that the change adds no
# long wire to the register's output.
# The elapsed time of the latest switch is one of two restore banks, chosen by
# restore_bank, so each bank has its own decode and a mux picks the result.
set dark_places {}
foreach bank {0 1} {
  set elapsed_names {}
  for {set bit 0} {$bit < 31} {incr bit} {
    lappend elapsed_names [register u_context.bank_elapsed [expr {31 * $bank + $bit}]]
  }
  lappend dark_places [middle [lmap name $elapsed_names {location $name}]]
}
set cycle_names {u_input.strobe_valid_reg u_context.hold_acq_reg u_context.burst_live_reg u_context.restore_bank_reg u_context.restore_load_reg}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend cycle_names [register u_context.switch_cycle $bit]
}
set cycle_place [middle [lmap name $cycle_names {location $name}]]

set taps [dict create]
proc tap {name place} {
  if {[dict exists $::taps $name]} {
    return [dict get $::taps $name]
  }
  set net [pin_net $name Q]
  set here [location $name]
  set length [span [list $here $place]]
  if {$length > 100 || [net_span $net] > 100} {
    set label [string map {u_context. {} u_input. {} u_core_regs. {} _reg {} \\ {} \[ _ \] {}} $name]
    set copy [new_net eco1_net_tap_$label]
    aim [new_cell [buffer_for $length 1] eco1_tap_$label [list A $net X $copy]] $here
    set net $copy
  }
  dict set ::taps $name $net
  return $net
}

proc decode_cell {place master name connections} {
  return [aim [new_cell $master $name $connections] $place]
}

# dark time above 2^20 symbols, from the registered elapsed time of each bank
proc elapsed {bank bit} {
  return [tap [register u_context.bank_elapsed [expr {31 * $bank + $bit}]] [lindex $::dark_places $bank]]
}

set dark_shorts {}
foreach bank {0 1} {
  set place [lindex $dark_places $bank]
  set none {}
  foreach {index first} {0 0 1 4 2 8 3 12 4 16} {
    set net [new_net eco1_net_low_none_${bank}_$index]
    decode_cell $place nor4_1 eco1_low_none_${bank}_$index [list A [elapsed $bank $first] B [elapsed $bank [expr {$first + 1}]] C [elapsed $bank [expr {$first + 2}]] D [elapsed $bank [expr {$first + 3}]] Y $net]
    lappend none $net
  }
  set low_none [new_net eco1_net_low_none_$bank]
  decode_cell $place and4_1 eco1_low_none_$bank [list A [lindex $none 0] B [lindex $none 1] C [lindex $none 2] D [lindex $none 3] X $low_none]
  set low [new_net eco1_net_low_any_$bank]
  decode_cell $place nand2_1 eco1_low_any_$bank [list A $low_none B [lindex $none 4] Y $low]

  set high_none_0 [new_net eco1_net_high_none_${bank}_0]
  decode_cell $place nor4_1 eco1_high_none_${bank}_0 [list A [elapsed $bank 21] B [elapsed $bank 22] C [elapsed $bank 23] D [elapsed $bank 24] Y $high_none_0]
  set high_none_1 [new_net eco1_net_high_none_${bank}_1]
  decode_cell $place nor4_1 eco1_high_none_${bank}_1 [list A [elapsed $bank 25] B [elapsed $bank 26] C [elapsed $bank 27] D [elapsed $bank 28] Y $high_none_1]
  set high_none_2 [new_net eco1_net_high_none_${bank}_2]
  decode_cell $place nor2_1 eco1_high_none_${bank}_2 [list A [elapsed $bank 29] B [elapsed $bank 30] Y $high_none_2]
  set high [new_net eco1_net_high_any_$bank]
  decode_cell $place nand3_1 eco1_high_any_$bank [list A $high_none_0 B $high_none_1 C $high_none_2 Y $high]

  set dark_short [new_net eco1_net_dark_short_$bank]
  decode_cell $place a21oi_1 eco1_dark_short_$bank [list A1 [elapsed $bank 20] A2 $low B1 $high Y $dark_short]

  # the decision crosses to the cycle decode through a buffer
  set length [span [list $place $cycle_place]]
  if {$length > 100} {
    set sent [new_net eco1_net_dark_short_sent_$bank]
    decode_cell $place [buffer_for $length 1] eco1_dark_short_sent_$bank [list A $dark_short X $sent]
    set dark_short $sent
  }
  lappend dark_shorts $dark_short
}

# cycle 4 of an accepted switch, with no strobe and a restored state
proc cycle {bit} {
  return [tap [register u_context.switch_cycle $bit] $::cycle_place]
}

set idle_0 [new_net eco1_net_cycle4_0]
decode_cell $cycle_place nor4_1 eco1_cycle4_0 [list A [cycle 0] B [cycle 1] C [cycle 3] D [cycle 4] Y $idle_0]
set idle_1 [new_net eco1_net_cycle4_1]
decode_cell $cycle_place nor4_1 eco1_cycle4_1 [list A [cycle 5] B [cycle 6] C [tap u_input.strobe_valid_reg $cycle_place] D [tap u_context.hold_acq_reg $cycle_place] Y $idle_1]

# Synthesis merged switch_accept into burst_live, which loads the same
# acceptance at every strobe and keeps it until the next.
set not_cycle4 [new_net eco1_net_not_cycle4]
decode_cell $cycle_place nand4_1 eco1_not_cycle4 [list A $idle_0 B $idle_1 C [cycle 2] D [tap u_context.burst_live_reg $cycle_place] Y $not_cycle4]
set dark_short [new_net eco1_net_dark_short]
decode_cell $cycle_place mux2_1 eco1_dark_short [list A0 [lindex $dark_shorts 0] A1 [lindex $dark_shorts 1] S [tap u_context.restore_bank_reg $cycle_place] X $dark_short]
set dark_reset [new_net eco1_net_dark_reset]
decode_cell $cycle_place nor2_2 eco1_dark_reset [list A $not_cycle4 B $dark_short Y $dark_reset]

# covariance fields and their registers
# Entries 11 and 12 are 22 bits wide, and synthesis named the 14-bit entry 22
# registers after the captured word that they feed.
set fields {
  carrier_p11 u_context.carrier_p11   0   22 config_carrier_p11_acq
  carrier_p12 u_context.carrier_p12   0   22 {}
  carrier_p22 u_context.captured_word 100 14 config_carrier_p22_acq
  timing_p11  u_context.timing_p11    0   22 config_timing_p11_acq
  timing_p12  u_context.timing_p12    0   22 {}
  timing_p22  u_context.captured_word 142 14 config_timing_p22_acq
}
set field_places [dict create]
foreach {field name offset width acquisition} $fields {
  set points {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend points [location [register $name [expr {$offset + $bit}]]]
  }
  dict set field_places $field [middle $points]
  dict set field_places $field,span [span $points]
}

# Reset tree. One buffer beside the cycle decode drives the trunk across
# channel A to a buffer in the middle of each field, the two clock-gate
# enables and the job register, because a single gate driving them all took
# more than 10 ns to reach the far end of the trunk.
set gates {u_context.u_carrier_cov_gate u_context.u_timing_cov_gate}
set pending_name {u_context.g_jobs\[0\].cov_pending_reg}
set trunk_points [list $cycle_place [location $pending_name]]
foreach gate $gates {
  lappend trunk_points [location $gate.u_gate]
}
foreach {field name offset width acquisition} $fields {
  lappend trunk_points [dict get $field_places $field]
}
set trunk [new_net eco1_net_dark_reset_trunk]
decode_cell $cycle_place [buffer_for [span $trunk_points] [expr {[llength $trunk_points] - 1}]] eco1_dark_reset_trunk [list A $dark_reset X $trunk]

# A restore of the other switch in flight may fall in the same cycle, and
# then it loads the registers instead, so the fields take their select from a
# second trunk that the restore blocks. The gates and the job register keep
# the first.
set field_points [list $cycle_place]
foreach {field name offset width acquisition} $fields {
  lappend field_points [dict get $field_places $field]
}
set load_reset [new_net eco1_net_dark_load]
decode_cell $cycle_place and2b_1 eco1_dark_load [list A_N [tap u_context.restore_load_reg $cycle_place] B $dark_reset X $load_reset]
set load_trunk [new_net eco1_net_dark_load_trunk]
decode_cell $cycle_place [buffer_for [span $field_points] [expr {[llength $field_points] - 1}]] eco1_dark_load_trunk [list A $load_reset X $load_trunk]

# covariances from the acquisition values, one buffer per matrix entry
# The 14-bit acquisition values load the low bits of the wide entries.
foreach {field name offset width acquisition} $fields {
  set select [new_net eco1_net_dark_reset_$field]
  set master [buffer_for [dict get $field_places $field,span] $width]
  aim [new_cell $master eco1_dark_reset_$field [list A $load_trunk X $select]] [dict get $field_places $field]
  for {set bit 0} {$bit < $width} {incr bit} {
    set flop [inst_named [register $name [expr {$offset + $bit}]]]
    set old [[$flop findITerm D] getNet]
    set new [new_net eco1_net_${field}_$bit]
    if {$acquisition eq "" || $bit >= 14} {
      set cell [new_cell and2b_1 eco1_${field}_$bit [list A_N $select B $old X $new]]
    } else {
      set value [tap [register u_core_regs.$acquisition $bit] [dict get $field_places $field]]
      set cell [new_cell mux2_1 eco1_${field}_$bit [list A0 $old A1 $value S $select X $new]]
    }
    aim $cell [$flop getLocation]
    connect $flop D $new
  }
}

# The reset loads the covariance registers through their clock gates, and it
# takes the place of the covariance predict that cycle 3 asked for.
foreach gate $gates {
  set cell [inst_named $gate.u_gate]
  set enable [[$cell findITerm GATE] getNet]
  set new [new_net ${gate}_eco1_enable]
  aim [new_cell or2_1 [string map {. _} $gate]_eco1_enable [list A $enable B $trunk X $new]] [$cell getLocation]
  connect $cell GATE $new
}

set pending [inst_named $pending_name]
set old [[$pending findITerm D] getNet]
set new [new_net eco1_net_cov_pending]
aim [new_cell and2b_1 eco1_cov_pending [list A_N $trunk B $old X $new]] [$pending getLocation]
connect $pending D $new
