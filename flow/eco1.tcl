# Each decode sits at the middle of the registers it reads. A register far
# from its decode, or one whose output already runs far, drives the decode
# through a buffer of its own placed beside it, so that the change adds no
# long wire to the register's output.
set elapsed_names {}
for {set bit 0} {$bit < 31} {incr bit} {
  lappend elapsed_names [register u_context.elapsed $bit]
}
set dark_place [middle [lmap name $elapsed_names {location $name}]]
set cycle_names {u_input.strobe_valid_reg u_context.hold_acq_reg u_context.burst_live_reg}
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

# dark time above 2^20 symbols, from the registered elapsed time
proc elapsed {bit} {
  return [tap [register u_context.elapsed $bit] $::dark_place]
}

set none {}
foreach {index first} {0 0 1 4 2 8 3 12 4 16} {
  set net [new_net eco1_net_low_none_$index]
  decode_cell $dark_place nor4_1 eco1_low_none_$index [list A [elapsed $first] B [elapsed [expr {$first + 1}]] C [elapsed [expr {$first + 2}]] D [elapsed [expr {$first + 3}]] Y $net]
  lappend none $net
}
set low_none [new_net eco1_net_low_none]
decode_cell $dark_place and4_1 eco1_low_none [list A [lindex $none 0] B [lindex $none 1] C [lindex $none 2] D [lindex $none 3] X $low_none]
set low [new_net eco1_net_low_any]
decode_cell $dark_place nand2_1 eco1_low_any [list A $low_none B [lindex $none 4] Y $low]

set high_none_0 [new_net eco1_net_high_none_0]
decode_cell $dark_place nor4_1 eco1_high_none_0 [list A [elapsed 21] B [elapsed 22] C [elapsed 23] D [elapsed 24] Y $high_none_0]
set high_none_1 [new_net eco1_net_high_none_1]
decode_cell $dark_place nor4_1 eco1_high_none_1 [list A [elapsed 25] B [elapsed 26] C [elapsed 27] D [elapsed 28] Y $high_none_1]
set high_none_2 [new_net eco1_net_high_none_2]
decode_cell $dark_place nor2_1 eco1_high_none_2 [list A [elapsed 29] B [elapsed 30] Y $high_none_2]
set high [new_net eco1_net_high_any]
decode_cell $dark_place nand3_1 eco1_high_any [list A $high_none_0 B $high_none_1 C $high_none_2 Y $high]

set dark_short [new_net eco1_net_dark_short]
decode_cell $dark_place a21oi_1 eco1_dark_short [list A1 [elapsed 20] A2 $low B1 $high Y $dark_short]

# the decision crosses to the cycle decode through a buffer
set length [span [list $dark_place $cycle_place]]
if {$length > 100} {
  set sent [new_net eco1_net_dark_short_sent]
  decode_cell $dark_place [buffer_for $length 1] eco1_dark_short_sent [list A $dark_short X $sent]
  set dark_short $sent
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
set dark_reset [new_net eco1_net_dark_reset]
decode_cell $cycle_place nor2_2 eco1_dark_reset [list A $not_cycle4 B $dark_short Y $dark_reset]

# covariance fields and their registers
set fields {
  carrier_p11 72  config_carrier_p11_acq
  carrier_p12 86  {}
  carrier_p22 100 config_carrier_p22_acq
  timing_p11  114 config_timing_p11_acq
  timing_p12  128 {}
  timing_p22  142 config_timing_p22_acq
}
set field_places [dict create]
foreach {field offset acquisition} $fields {
  set points {}
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend points [location [register u_context.captured_word [expr {$offset + $bit}]]]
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
foreach {field offset acquisition} $fields {
  lappend trunk_points [dict get $field_places $field]
}
set trunk [new_net eco1_net_dark_reset_trunk]
decode_cell $cycle_place [buffer_for [span $trunk_points] [expr {[llength $trunk_points] - 1}]] eco1_dark_reset_trunk [list A $dark_reset X $trunk]

# covariances from the acquisition values, one buffer per matrix entry
foreach {field offset acquisition} $fields {
  set select [new_net eco1_net_dark_reset_$field]
  set master [buffer_for [dict get $field_places $field,span] 14]
  aim [new_cell $master eco1_dark_reset_$field [list A $trunk X $select]] [dict get $field_places $field]
  for {set bit 0} {$bit < 14} {incr bit} {
    set name [register u_context.captured_word [expr {$offset + $bit}]]
    set flop [inst_named $name]
    set old [[$flop findITerm D] getNet]
    set new [new_net eco1_net_${field}_$bit]
    if {$acquisition eq ""} {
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
