proc q {name {bit ""}} {
  if {$bit ne ""} {
    set name [register $name $bit]
  } else {
    set name ${name}_reg
  }
  return [pin_net $name Q]
}

# an input port after its buffer
proc port_in {name} {
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  utl::error FLW 980 "no buffer on port $name"
}

# buffer became ready before its header correction was known
# A buffer's burst has ended when the other buffer is live, or when an ignored
# strobe ends the live burst (burst_end from the input stage).
set burst_end [[ord::get_db_block] findNet burst_end]
if {$burst_end eq "NULL"} {
  utl::error FLW 981 "no net burst_end"
}
set not_live [new_net eco2_net_not_live]
new_cell inv_1 eco2_not_live [list A [q u_burst_buf.live] Y $not_live]
set events {}
foreach {buffer live} [list 0 [q u_burst_buf.live] 1 $not_live] {
  set ready_now [new_net eco2_net_ready_now_$buffer]
  new_cell o41a_1 eco2_ready_now_$buffer [list A1 [q u_burst_buf.refined_seen $buffer] A2 [q u_burst_buf.fill$buffer 9] A3 $live A4 $burst_end B1 [q u_burst_buf.occupied $buffer] X $ready_now]
  set event [new_net eco2_net_late_$buffer]
  new_cell nor3b_1 eco2_late_$buffer [list A [q u_burst_buf.ready $buffer] B [q u_burst_buf.residual_known $buffer] C_N $ready_now Y $event]
  lappend events $event
}
set late_event [new_net u_burst_buf.context_late]
set late_place [middle [list [location u_burst_buf.live_reg] [location [register u_burst_buf.ready 0]] [location [register u_burst_buf.ready 1]]]]
set length [span [list $late_place [location u_cdc_status.u_source.request_reg]]]
if {$length > 100} {
  # the event crosses to the status handshake through a buffer beside its gate
  set merged [new_net eco2_net_late_merged]
  aim [new_cell or2_1 eco2_late_event [list A [lindex $events 0] B [lindex $events 1] X $merged]] $late_place
  aim [new_cell [buffer_for $length 1] eco2_late_event_sent [list A $merged X $late_event]] $late_place
} else {
  new_cell or2_1 eco2_late_event [list A [lindex $events 0] B [lindex $events 1] X $late_event]
}

# pending event, sent with the next status word
set ready [pin_net u_cdc_status.u_source.u_hold_gate.u_gate GATE]
set pending_q [new_net u_cdc_status.late_pending]
set kept [new_net eco2_net_pending_kept]
new_cell and2b_1 eco2_pending_kept [list A_N $ready B $pending_q X $kept]
set pending_d [new_net eco2_net_pending_next]
new_cell or2_1 eco2_pending_next [list A $late_event B $kept X $pending_d]
new_flop sdfrtp_2 u_cdc_status.late_pending_reg u_cdc_status.u_source.request_reg [list D $pending_d Q $pending_q]

set held [new_net "u_cdc_status.hold\\\[80\\\]"]
new_flop sdfxtp_2 [register u_cdc_status.u_source.hold 80] [register u_cdc_status.u_source.hold 79] [list D $pending_q Q $held]

# context-late word address 0x045 in the data phase
# Bits 0, 1 and 5 of data_word were merged into data_index, which holds the
# same values in every state. The zero decodes drive their gate across the
# register file, which took the smallest sizes to 4.3 ns of slew (release-2).
set word_zero_low [new_net eco2_net_word_zero_low]
new_cell nor4_2 eco2_word_zero_low [list A [q u_regfile.data_index 1] B [q u_regfile.data_word 3] C [q u_regfile.data_word 4] D [q u_regfile.data_index 4] Y $word_zero_low]
set word_zero_high [new_net eco2_net_word_zero_high]
new_cell nor3_2 eco2_word_zero_high [list A [q u_regfile.data_word 7] B [q u_regfile.data_word 8] C [q u_regfile.data_word 9] Y $word_zero_high]
set word_ones [new_net eco2_net_word_ones]
new_cell and3_1 eco2_word_ones [list A [q u_regfile.data_index 0] B [q u_regfile.data_word 2] C [q u_regfile.data_word 6] X $word_ones]
set late_word [new_net eco2_net_late_word]
new_cell and3_1 eco2_late_word [list A $word_zero_low B $word_zero_high C $word_ones X $late_word]

# write one to clear
# The phase register was recoded one-hot in synthesis, and bit 4 is the
# write phase.
set late_clear [new_net eco2_net_late_clear]
new_cell and3_1 eco2_late_clear [list A $late_word B [q u_regfile.phase 4] C [port_in {ahb_hwdata[0]}] X $late_clear]

# sticky flag on the fabric side
set flag_q [new_net u_cdc_status.context_late]
set flag_set [new_net eco2_net_flag_set]
new_cell and3b_1 eco2_flag_set [list A_N [q u_cdc_status.acknowledge] B [q u_cdc_status.u_request_sync.q] C $held X $flag_set]
set flag_kept [new_net eco2_net_flag_kept]
new_cell and2b_1 eco2_flag_kept [list A_N $late_clear B $flag_q X $flag_kept]
set flag_d [new_net eco2_net_flag_next]
new_cell o21ba_1 eco2_flag_next [list A1 $flag_set A2 $flag_kept B1_N [q u_cdc_status.u_reset_state_sync.q] X $flag_d]
new_flop sdfrtp_2 u_cdc_status.context_late_reg u_cdc_status.acknowledge_reg [list D $flag_d Q $flag_q]

# read data bit 0
set read_hold [inst_named [register u_regfile.ahb_hrdata 0]]
set read_value [new_net eco2_net_read_value_0]
new_cell a21o_1 eco2_read_value_0 [list A1 $late_word A2 $flag_q B1 [[$read_hold findITerm D] getNet] X $read_value]
connect $read_hold D $read_value

# An access to the address during a core reset ends in ERROR like the other
# core-side registers. It is raised through the size check, because hsize
# feeds nothing but that check.
set address_ones [new_net eco2_net_address_ones]
new_cell and3_1 eco2_address_ones [list A [port_in {ahb_haddr[2]}] B [port_in {ahb_haddr[4]}] C [port_in {ahb_haddr[8]}] X $address_ones]
set address_zero_low [new_net eco2_net_address_zero_low]
new_cell nor4_4 eco2_address_zero_low [list A [port_in {ahb_haddr[3]}] B [port_in {ahb_haddr[5]}] C [port_in {ahb_haddr[6]}] D [port_in {ahb_haddr[7]}] Y $address_zero_low]
set address_zero_high [new_net eco2_net_address_zero_high]
new_cell nor3_4 eco2_address_zero_high [list A [port_in {ahb_haddr[9]}] B [port_in {ahb_haddr[10]}] C [port_in {ahb_haddr[11]}] Y $address_zero_high]
set late_error [new_net eco2_net_late_error]
new_cell and4_1 eco2_late_error [list A $address_ones B $address_zero_low C $address_zero_high D [q u_cdc_status.u_reset_state_sync.q] X $late_error]

set size [port_in {ahb_hsize[0]}]
set loads {}
foreach iterm [$size getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set size_checked [new_net eco2_net_size_0]
new_cell or2_1 eco2_size_0 [list A $size B $late_error X $size_checked]
foreach iterm $loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $size_checked
}
