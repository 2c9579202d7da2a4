=========================
PTRK microarchitecture
=========================

This document fixes the units of the RTL, their instances and the signals
between them. The arithmetic is defined in the PTRK block specification, and
the ports and registers in the PTRK interface.

Units
=====

================== ==================== ==========================================================
instance           module               function
================== ==================== ==========================================================
u_core_reset       ptrk_reset_sync      core reset synchronizer
u_fabric_reset     ptrk_reset_sync      fabric reset synchronizer
u_input            ptrk_input           boundary registers, time extension, burst bookkeeping,
                                        delay line
u_timing_nco       ptrk_timing_nco      four-word input FIFO, timing accumulator, tap selection
u_farrow           ptrk_farrow          cubic interpolator, I and Q
u_nco              ptrk_nco             carrier accumulator
u_derotator        ptrk_derotator       derotation (instance of ptrk_rotator inside)
u_pilot_corr       ptrk_pilot_corr      pilot sequence, correlation, timing detector
                                        (ptrk_atan inside)
u_context          ptrk_context         restore, forwarding, outgoing context, write-back,
                                        expiry scan, beam enables and state-valid bits,
                                        engines (ptrk_engine, NUM_ENGINES instances inside)
u_state0..5        ptrk_sram_state      state macro, address and capture registers
u_burst_buf        ptrk_burst_buf       buffer write side, drop rules, readout scheduling,
                                        residual phase per symbol
u_buf0, u_buf1     ptrk_sram_buffer     buffer macro and read capture register
u_output           ptrk_output          residual rotation (ptrk_rotator), skid buffer,
                                        backpressure, output registers
u_core_regs        ptrk_core_regs       core copy of the configuration, configured flag,
                                        status word
u_cdc_config       ptrk_cdc_config      configuration transfers, fabric to core
u_cdc_status       ptrk_cdc_status      status transfers, core to fabric
u_regfile          ptrk_regfile         AHB-Lite slave, configuration copy, resend sequencer
================== ==================== ==========================================================

Wrappers that any unit may use: ``ptrk_clock_gate`` (clk, enable,
test_enable, gated_clk; test_enable is ``scan_en``), ``ptrk_sync`` (two-stage
synchronizer, parameter WIDTH) and ``ptrk_rotator`` (the rotation CORDIC).

Every core-domain unit has the ports ``clk`` (clk_core), ``rst_n`` (the
synchronized core reset) and, where it gates clocks, ``scan_en``. Fabric units
have ``clk`` and ``rst_n`` of clk_fabric. The crossing units have both.

Cycle numbers below are those of the context switch in the block
specification: cycle 1 is the cycle after the edge that registers
``bst_strobe``.

Symbol tags
===========

Every word and symbol in the datapath carries the start and acq tags,
delayed with it. The derotator output adds three more:

=========== ===== =============================================================
tag         bits  meaning
=========== ===== =============================================================
start       1     first word or first symbol of an accepted burst
acq         1     the burst started from acquisition values
index       26    symbol index within the burst (derotator output onwards)
pilot       1     pilot symbol, header or block (derotator output onwards)
predicted   1     index below 192 (derotator output onwards)
=========== ===== =============================================================

The symbol index is not carried through the interpolator and the rotator.
The timing accumulator and the derotator output count the symbols of the
burst from the start tag, and the two counts agree because no unit between
them drops or adds a symbol. The timing accumulator also marks the symbol
whose index equals ``corr_index`` with an apply tag, which the interpolator
passes to the carrier accumulator with the lead tags (``lead_apply``).

Signals between units
=====================

Input stage
-----------

``ptrk_input`` registers the ports and presents the strobe to the context
engine in cycle 1, with what it knows of the burst that the strobe ends. The
strobe's extended time is held from cycle 2 in the registers of the time
extension, where the context engine and its expiry scan read it.

==================== ===== ====== =====================================================
signal               bits  dir    meaning
==================== ===== ====== =====================================================
strobe_valid         1     out    cycle 1: a strobe was registered (with smp_valid)
strobe_beam          8     out    its beam
latest_time          32    out    extended time of the latest strobe, from cycle 2,
                                  zero after a core reset
end_live             1     out    an accepted burst was running
end_last_time        32    out    time of that burst's last word
end_protocol_error   1     out    that burst broke the length or guard rule
strobe_accept        1     in     cycle 2: the context engine accepted the strobe
word_valid           1     out    a word of an accepted burst, to the timing FIFO
word_data            48    out    its samples
word_start           1     out    first word of the burst; in cycle 10 for the strobe's word
word_acq             1     out    the burst started from acquisition values
burst_end            1     out    pulse in cycle 32 of an ignored strobe that ended an
                                  accepted burst, dropped if a strobe is accepted first
==================== ===== ====== =====================================================

``strobe_accept`` is valid in exactly the cycle after ``strobe_valid``. The
context engine drives ``word_acq`` as ``hold_acq`` (below) and the input stage
only passes it on. It reads ``hold_acq`` in cycle 4, before a strobe in the
next cycle restores its own. The raw ports ``bst_strobe``,
``bst_beam`` and ``smp_valid`` also go to ``u_context``, which registers the
beam into the state macros' address registers in the same edge.

Timing accumulator and interpolator
-----------------------------------

``ptrk_timing_nco`` holds the four-word FIFO and the timing accumulator. It
queues ``hold_psi`` and ``hold_rate`` at each ``hold_push``, up to two pairs,
loads the oldest pair when it processes a word with ``word_start``, and outputs for each symbol the four taps of I and of Q, mu
and the tags. ``ptrk_farrow`` returns the interpolated symbol with its tags
four cycles later. It also gives the valid and start tags of each symbol
three cycles before the symbol (``lead_valid``, ``lead_start``,
``lead_apply``), on which the carrier accumulator runs and takes its
correction.

==================== ===== ====== =====================================================
signal               bits  dir    meaning
==================== ===== ====== =====================================================
hold_psi             32    in     predicted psi of one switch
hold_rate            20    in     predicted r of that switch
hold_push            1     in     pulse: queue hold_psi and hold_rate (cycle 8,
                                  cycle 10 at the latest)
start_loaded         1     out    pulse: a start word was loaded
timing_corr_valid    1     in     a correction is waiting (level; cleared on apply/flush)
timing_corr_phase    32    in     sat_32(d_apply), the phase correction c
timing_corr_rate     20    in     sat_20(d_rate)
corr_index           26    in     apply index
corr_flush           1     in     drop the waiting correction (capture took it)
timing_corr_applied  1     out    pulse: the waiting correction was applied
live_psi             32    out    psi, for the outgoing context
live_rate            20    out    r
tap_valid            1     out    one symbol
tap_i, tap_q         4x12  out    x_m1, x_0, x_1, x_2 (x_m1 in the low bits)
tap_mu               16    out    mu
tap_apply            1     out    the symbol's index equals corr_index
==================== ===== ====== =====================================================

Carrier NCO and derotator
-------------------------

``ptrk_nco`` loads ``hold_theta`` and ``hold_freq`` at a symbol with the start
tag. The context engine presents the holding bank of the burst whose start
word the timing accumulator loaded last, so the NCO needs no bank of its own.
It applies the carrier correction at its apply index, and passes the symbol
with its rotation angle ``a`` to ``ptrk_derotator``. The derotator adds the
pilot and predicted tags and drives the derotated stream:

==================== ===== ====== =====================================================
signal               bits  dir    meaning
==================== ===== ====== =====================================================
hold_theta           24    in     predicted theta, valid from cycle 10
                                  (cycle 11 at the latest)
hold_freq            20    in     predicted f, valid from cycle 11 (cycle 12 at
                                  the latest)
carrier_corr_valid   1     in     a correction is waiting
corr_phase           32    in     d_apply mod 2^32; the NCO adds bits 31:8
carrier_corr_freq    20    in     sat_20(d_rate >>> 8)
carrier_corr_applied 1     out    pulse
live_theta           24    out    theta for the next symbol
live_freq            20    out    f
der_valid            1     out    derotated symbol, in cycle 21 for the first of a burst
der_i, der_q         12    out
der_start, der_acq,  1     out    tags
der_pilot,
der_predicted
der_index            26    out
==================== ===== ====== =====================================================

Rotator
-------

``ptrk_rotator`` implements the rotation of the block specification, pipelined,
with a pass-through tag:

==================== ======= ====== ===================================================
signal               bits    dir    meaning
==================== ======= ====== ===================================================
in_valid             1       in
in_x, in_y           12      in
in_angle             16      in     a, the counter-clockwise rotation
in_tag               TAG_W   in     carried unchanged
out_valid            1       out    LATENCY cycles later
out_x, out_y         12      out
out_tag              TAG_W   out
==================== ======= ====== ===================================================

Parameters: ``TAG_W`` and ``TURN_BIT``. With ``TURN_BIT`` at -1 (the
default) every symbol is rotated. With ``TURN_BIT`` set, a symbol whose tag
bit ``TURN_BIT`` is clear leaves with ``out_x`` and ``out_y`` equal to its
input. The output stage sets it to flag bit 2. The latency is fixed inside
the module and every user follows ``out_valid``.

Pilot correlator
----------------

``ptrk_pilot_corr`` reads the derotated stream and reports each completed
pilot block once, after its vectoring CORDIC:

==================== ===== ====== =====================================================
signal               bits  dir    meaning
==================== ===== ====== =====================================================
block_valid          1     out    pulse
block_header         1     out    block 0
block_eps            16    out    carrier phase error
block_mag            22    out    M
block_ted            23    out    D (the turned detector U)
block_number         17    out    j for block j, 0 for the header
==================== ===== ====== =====================================================

A block that a start tag interrupts is discarded. ``block_header`` and
``block_number`` take their values at the block's last pilot symbol,
before ``block_valid``, and hold them until the next block's last symbol.
The context engine registers both with the block's result and builds
``corr_index`` from them (192 for the header, 512 j + 176 for block j), so
that no flip-flop holds a bit of the apply index that never changes.

Context engine
--------------

``ptrk_context`` holds the beam enables, the state-valid bits, the outgoing
context and the engines. The restore registers (phase, frequency, timing
phase, rate and elapsed time) and the holding registers of theta and f have
two banks, which accepted switches take in turn. ``in_flight``,
``flight_bank`` and ``flight_forward`` carry each switch through cycles 2 to
6, and ``switch_time`` holds its extended time for cycle 3. The engine gets
its issue operands from the bank of the pass it issues and its post operands
(``carrier_base``, ``timing_base``, ``post_freq``) from the bank of the pass
it posts. ``switch_cycle``, ``elapsed`` and the covariance registers belong
to the latest switch. Besides the signals above it has:

==================== ======= ====== =================================================
signal               bits    dir    meaning
==================== ======= ====== =================================================
state_addr0          8       out    to each ``ptrk_sram_state``: port 0 request
state_cs0            6       out    one per macro, active high
state_we0            6       out
state_din0           192     out
state_rdata0         192     in     captured port-0 read data (cycle 3 for a strobe read)
hold_acq             1       out    the burst started from acquisition values
residual_valid       1       out    pulse: the header block's correction is known
residual_phase       24      out    dth - 192 df, mod 2^24
residual_freq        20      out    df
residual_lock        1       out    the header update passed the lock level
config_*             various in     parameters from ``ptrk_core_regs``
enable_write         1       in     pulse: a beam enable word arrives
enable_index         3       in
enable_data          32      in
configured           1       in
protocol_errors      16      out    saturating counters
ignored_strobes      16      out
bursts               16      out
==================== ======= ====== =================================================

``residual_valid`` comes for every accepted burst before the burst's symbol 192
reaches the carrier NCO, or not at all if the burst ends first.

State memory wrapper
--------------------

``ptrk_sram_state`` registers the port-0 requests beside the macro (address,
active-high select and write enable, write data), drives the macro from those
registers, and captures the read data at the rising edge after the
macro's read. A request presented in cycle c is registered at the edge that
ends cycle c, the macro reads it at the edge that ends cycle c+1, and its data
is captured at the edge that ends cycle c+2 and is on ``rdata`` in cycle c+3. A strobe's beam,
presented combinationally from the ports in the strobe's cycle, therefore
gives the state in cycle 3. Port 1 is unused, and the wrapper ties its
clock low, its select inactive and its address to zero. The expiry scan's
read and flag write take port 0 in cycles without a strobe read or a
write-back.

Burst buffer and output
-----------------------

``ptrk_burst_buf`` takes the derotated stream and the residual, writes the
buffers through ``ptrk_sram_buffer`` and issues reads when ``ptrk_output``
shows room. ``ptrk_sram_buffer`` drives the macro's port 0 (write) and port 1
(read) straight from its inputs and captures the read data, which is valid two
cycles after the read request. A buffer's burst ends when the next burst's
start tag arrives or, for an ignored strobe, at ``burst_end``. By cycle 32 the
first symbol of even a one-word burst has been written, and an accepted
strobe in between leaves the end to its own start tag. The signals between
``ptrk_burst_buf`` and ``ptrk_output`` are theirs to choose. The counters
``dropped_symbols`` and ``dropped_tails`` (16 bits, saturating) go to
``ptrk_core_regs``.

Configuration and status
------------------------

A configuration transfer is 37 bits: a five-bit register index and 32 bits of
value. Indices 0 to 11 are the parameter registers in address order, 16 to 23
the beam enable words and 31 the end marker. The status word is 80 bits:
``protocol_errors``, ``ignored_strobes``, ``dropped_symbols``,
``dropped_tails`` and ``bursts`` from bit 0 up.

==================== ===== ========================================================
signal               bits  meaning
==================== ===== ========================================================
config_valid         1     core side: pulse, a transfer has arrived
config_index         5
config_data          32
status_word          80    core side: sampled by ``ptrk_cdc_status`` when idle
core_in_reset        1     fabric side: synchronized core reset state
==================== ===== ========================================================

Late changes
------------

Each change is a patch in ``eco/`` that keeps to existing register names, so
that the gate-level change on the routed database can be written from it.
ECO 1 adds no flip-flop. ECO 2 adds three, each on an existing clock net.

ECO 1 lives in ``ptrk_context``. It reads the registered elapsed time, which
already exists for the engines, and rewrites the covariance registers in
cycle 4.

==================== ================================================================
signal               function
==================== ================================================================
dark_long            ``elapsed[30:21]`` not zero, or ``elapsed[20]`` with
                     ``elapsed[19:0]`` not zero (E above 2^20)
dark_reset           ``switch_accept``, not ``strobe_valid``, ``switch_cycle`` = 4,
                     not ``hold_acq``, and ``dark_long``
carrier_p11 to       loaded with ``config_*_p11_acq``, zero and ``config_*_p22_acq``
timing_p22           when ``dark_reset`` is high and ``restore_load`` low, ahead of
                     the engine's posts
u_*_cov_gate         enable gains ``dark_reset``
g_jobs cov_pending   cleared by ``dark_reset``, so the covariance job never starts
predict_acq          ``hold_acq`` or ``dark_long`` after cycle 3, which matters only
                     to the second engine of a two-engine build
==================== ================================================================

ECO 2 runs from ``ptrk_burst_buf`` through ``ptrk_cdc_status`` to
``ptrk_regfile``.

==================== ======= ============ =========================================================
signal               bits    clock        function
==================== ======= ============ =========================================================
late_event           1       clk_core     ``ready_now & ~ready & ~residual_known`` of either buffer,
                                          the term that already sets ``unrefined``
late_pending         1, new  clk_core     set by the event, cleared when the status source loads
                                          (``ready``), the event winning
u_source.hold[80]    1, new  clk_core,    ``late_pending``, loaded with the 80 status bits
                             hold gate
context_late (flag)  1, new  clk_fabric   cleared while ``core_in_reset``, set by ``capture`` with
                                          ``hold[80]``, else cleared by ``late_clear``
late_clear           1       clk_fabric   data phase of a write to word 0x045 (``PHASE_WRITE``)
                                          with ``ahb_hwdata[0]``
==================== ======= ============ =========================================================

``ptrk_regfile`` treats word 0x045 as core-side and reads the flag there as
bit 0.
