====================
PTRK design review
====================

The plan of the block was worked through against the requirements before any
design work, with concrete cases for normal operation, limits, errors, mode
changes and the area and timing budgets. Every fault below was shown with a
failing case, and each is fixed in the PTRK block specification. Cases R1 to
R11 come from the first pass and R12 to R16 from a second pass over the
corrected plan. R17 to R19 were found in later work. Work that changes the
architecture is checked in the same way, and its faults are added here.

A fault is rated high when it breaks a requirement in normal operation or at
a stated limit, and medium when it gives wrong results in a case that is
reachable but rare.

Faults
======

+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| id   | failing case                                 | severity | fix                                          | covered by                 |
+======+==============================================+==========+==============================================+============================+
| R1   | With a timing offset of 20 ppm at 75 Msym/s, | high     | The timing accumulator gives 0, 1 or 2       | bench ppm at +100 and -100 |
|      | one word in 50,000 holds two symbol instants |          | symbols per word, a four-word input FIFO     | ppm, bench workload at     |
|      | or none. An interpolator fixed at one symbol |          | lets a two-symbol word take two cycles, and  | zero offset                |
|      | per word drops or repeats a symbol there,    |          | the idle input cycles let the extra symbols  |                            |
|      | and every later symbol is off the pilot      |          | catch up. Time counts input words.           |                            |
|      | grid.                                        |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R2   | With ``dec_bp`` registered and ``dec_valid`` | high     | ``dec_bp`` is decoded straight into the      | bench backpressure         |
|      | from a flop, the loop takes two cycles. Go   |          | output register enable, so a code governs    |                            |
|      | up to cycle k-1, one more in k and stop from |          | the next cycle only. A skid buffer as deep   |                            |
|      | k+1 give symbols in k+1 and k+2, the second  |          | as the read pipeline sits ahead of the       |                            |
|      | while stop is shown.                         |          | output registers.                            |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R3   | Beam 5 follows beam 9. The carrier           | high     | Each unit switches when the first word's     | bench switch               |
|      | accumulator loads beam 5's phase in cycle 10 |          | burst-start tag reaches it, from a holding   |                            |
|      | while beam 9's last three words are still    |          | register. A 192-bit outgoing-context         |                            |
|      | ahead of the derotator, so they are turned   |          | register takes the old burst's final state,  |                            |
|      | by the wrong phase, and beam 9's final state |          | and its pending update and write-back work   |                            |
|      | is lost before its write-back.               |          | on that register.                            |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R4   | The refined phase reaches the carrier        | medium   | Every symbol carries a flag that says which  | bench prediction           |
|      | accumulator in cycle t. The four symbols     |          | state derotated it, kept in the buffer's     |                            |
|      | then inside the derotator were turned by the |          | flag byte, and the output turns exactly the  |                            |
|      | predicted phase but are written after the    |          | flagged symbols.                             |                            |
|      | update, so the output does not correct them. |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R5   | A long burst of beam 9 is still draining, a  | medium   | A burst has a minimum length. If the buffer  | bench drain                |
|      | legal short burst of beam 5 follows, then    |          | that a new burst needs still holds the tail  |                            |
|      | beam 7. At beam 7's first symbol both        |          | of the burst before last, the tail is        |                            |
|      | buffers are busy and no outcome is defined.  |          | dropped, counted and flagged on the new      |                            |
|      |                                              |          | burst's first symbol.                        |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R6   | Software enables every beam, then            | high     | The core's reset state is synchronized into  | bench resets               |
|      | ``rst_core_n`` pulses alone. The core's      |          | clk_fabric, and core-side accesses end with  |                            |
|      | enable copy clears and nothing resends it,   |          | ERROR while it is asserted. After a core     |                            |
|      | so every later burst is ignored while AHB    |          | reset the fabric resends the whole           |                            |
|      | still reads every beam enabled. An AHB write |          | configuration and the core ignores strobes   |                            |
|      | during the core reset hangs or is lost,      |          | until it ends. After a fabric reset the      |                            |
|      | since the fabric cannot see that reset.      |          | fabric sends its reset values. A handshake   |                            |
|      |                                              |          | side returns to idle if its partner drops in |                            |
|      |                                              |          | mid-transfer.                                |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R7   | Only beam 5 is enabled, and its next strobe  | high     | The predict always runs. The strobe's beam   | bench prediction, bench    |
|      | comes 2,100,000 words later. Taken as a      |          | is compared with the live burst and the      | switch (A, B, A at the     |
|      | continuing burst it skips the predict, so    |          | pending write-back, and a match forwards     | minimum length), bench     |
|      | the phase misses f times 2,100,000 cycles    |          | that state. A burst shorter than the minimum | protocol                   |
|      | and the covariances never grow. In a second  |          | is a protocol error.                         |                            |
|      | case beam A, a 5-symbol burst of beam B and  |          |                                              |                            |
|      | beam A again read A's state before its       |          |                                              |                            |
|      | write-back.                                  |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R8   | Beam 7 is enabled again 2^24 + 500,000 words | medium   | Time is extended to 32 bits by counting the  | bench prediction with a    |
|      | later. The 24-bit elapsed time reads         |          | wraps of ``bst_time``, the state stores the  | dark time beyond 2^24      |
|      | 500,000, below 2^20, so the prediction is    |          | 32-bit time with 14-bit covariance entries,  | words, and in the ECO 1    |
|      | wrong and ECO 1 would not fire.              |          | the elapsed time saturates, and disabling a  | variant dark times of 2^20 |
|      |                                              |          | beam clears its state-valid bit.             | and 2^20 + 1 words         |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R9   | At 10.5 um2 a cell, channel A (106 um high)  | high     | The channels are split again by unit area    | first synthesis area per   |
|      | held 162,700 um2 of cells in 171,720 um2,    |          | (about 160, 130 and 56 um), the corridors    | unit in runs/, placement   |
|      | 95% before scan and the clock tree, and ECO  |          | hold only the macros' own registers, free    | run, global route run,     |
|      | 1 had to land there. Margins and corridors   |          | sites are kept for ECO 1, and                | utilization script         |
|      | take 200,000 um2 of the free area, so at 48% |          | ``NUM_ENGINES`` drops to 1 if the first      |                            |
|      | utilization the channels average 63%.        |          | synthesis exceeds the planned area.          |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R10  | In R0 a 32x512 buffer has its read address   | medium   | ``u_buf1`` is placed 40 um east of           | floorplan check, global    |
|      | on three edges and its write port's address, |          | ``u_buf0``, 43.8 um are left east of it, and | route run                  |
|      | clock and select on the west edge. With the  |          | the read address register sits in channel C  |                            |
|      | two buffers abutted these pins cannot be     |          | at the gap.                                  |                            |
|      | reached.                                     |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R11  | With registered AHB inputs,                  | high     | The address phase is decoded from the ports  | bench ahb                  |
|      | ``ahb_hreadyout`` and ``ahb_hrdata`` in the  |          | straight into the data-phase registers.      |                            |
|      | first data-phase cycle come from flops       |          | Writes take no wait state and reads take     |                            |
|      | loaded before the transfer was seen, so a    |          | one.                                         |                            |
|      | read returns stale data or every transfer    |          |                                              |                            |
|      | needs a wait state.                          |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R12  | Nothing marked the end of a burst. After a   | high     | ``smp_valid`` is low from the end of a dwell | bench protocol, bench      |
|      | dwell the block went on interpolating and    |          | to the next strobe, ``bst_time`` counts      | prediction                 |
|      | tracking through the dark time as if it were |          | nominal symbol periods throughout, and the   |                            |
|      | signal, the pilot updates ran on noise, and  |          | last-word time is that of the burst's last   |                            |
|      | the stored time of the last word included    |          | valid word. A guard with ``smp_valid`` low   |                            |
|      | the dark time.                               |          | lets the last update finish before the next  |                            |
|      |                                              |          | strobe.                                      |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R13  | The carrier prediction multiplied a          | medium   | The state stores the carrier frequency per   | bench prediction, bench    |
|      | frequency per symbol by an elapsed time in   |          | word. It is converted from and to the NCO's  | ppm                        |
|      | words. With a timing rate of 100 ppm, a      |          | frequency per symbol with the timing rate at |                            |
|      | carrier offset of 0.0025 cycle per symbol    |          | write-back and restore.                      |                            |
|      | and 2^20 words of dark time, the predicted   |          |                                              |                            |
|      | phase is off by about 0.26 cycle, beyond     |          |                                              |                            |
|      | what the header update can pull in.          |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R14  | Software disables beam 12 and enables it in  | high     | A configuration write waits until the        | bench config_order         |
|      | the next bus cycle. The second write         |          | earlier transfer ends, so every written      |                            |
|      | replaces the handshake data while the first  |          | value reaches the core in the order written. |                            |
|      | transfer is in flight, so the core sees only |          |                                              |                            |
|      | one of the two writes.                       |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R15  | Beam 3 is dark for 2^32 + 1,000 words. Its   | high     | An expiry scan marks every state whose last  | bench expiry               |
|      | elapsed time reads 1,000 words, so a state   |          | word is 2^31 words or more older than the    |                            |
|      | 57 s old is taken as recent and predicted    |          | latest strobe, and the elapsed time of a     |                            |
|      | over almost no time.                         |          | marked state saturates.                      |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R16  | A word of the old burst that gives two       | high     | The beam is registered beside the state      | context-switch probe       |
|      | symbols delays the new burst's first symbol  |          | macros in cycle 1, straight from the ports.  | (cases switch, ppm_plus,   |
|      | by one cycle. In the plan's schedule that    |          | With deeper pipelines for timing             | switch_tight)              |
|      | symbol came in cycle 18, so the switch took  |          | (interpolator, rotators, and registers for   |                            |
|      | 19 cycles, over the bound of 18.             |          | the restored state and the input word beside |                            |
|      |                                              |          | the accumulators), the first derotated       |                            |
|      |                                              |          | symbol comes in cycle 21, and 23 at worst,   |                            |
|      |                                              |          | within the one-engine bound of 24.           |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R17  | A burst whose first word gives no symbol,    | medium   | None for two engines. The block is built     | context-switch probe, case |
|      | after an old word that gave two, puts the    |          | with one engine, whose bound of 24 holds     | switch_tight (two-engine   |
|      | first derotated symbol one more cycle later. |          | with one cycle to spare. A two-engine build  | build: 19 cycles, fails,   |
|      | Even the schedule of cycle 17 then took 19   |          | does not meet its bound and is not offered.  | measured before the sixth  |
|      | cycles with two engines, over their bound of |          |                                              | rotator stage)             |
|      | 18.                                          |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R18  | A strobe that breaks the guard drops the old | medium   | Open. The burst already counts as a protocol | reproduced outside the     |
|      | burst's waiting corrections when it is       |          | error and is not written back. The           | bench; no bench case       |
|      | registered, while up to ten of the old       |          | specification leaves those symbols' values   |                            |
|      | burst's words are still in the input delay   |          | open until the flush moves to the new        |                            |
|      | line. Symbols of those words that follow a   |          | burst's first word.                          |                            |
|      | correction's apply index leave without the   |          |                                              |                            |
|      | correction, which the model does apply. A    |          |                                              |                            |
|      | 200-word burst ended at once differed from   |          |                                              |                            |
|      | symbol 192 on.                               |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R19  | With the sample path in channel B and the    | high     | The sample path, the input stage and the     | runs place-6, place-7 and  |
|      | context engine in channel A, the restored    |          | output stage join the engines in one channel | route-1, global route of   |
|      | state, the corrections and the pilot results |          | between the state rows (channel A), the      | the placed design,         |
|      | crossed row 2 through its 40 um corridors,   |          | mirrored state row moves south beside the    | placement density per      |
|      | about 110% of their tracks. The placer then  |          | buffers, and the narrow channel between them | band, floorplan check      |
|      | spread the sample path's units over both     |          | takes the buffers' read ports. About 260     |                            |
|      | channels (-5.9 ns at placement, run route-1) |          | wires still cross row 2.                     |                            |
|      | and global routing overflowed in the         |          |                                              |                            |
|      | corridors and over the macros.               |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+

Tests and runs
==============

The bench runs belong to the self-checking top-level testbench, which compares
the block with the reference model. The own checks are the project's scripts,
and the flow runs are recorded in runs/.

+------------------------+------------------+----------------------------------------------------------------+
| name                   | kind             | what it exercises                                              |
+========================+==================+================================================================+
| workload               | bench run        | one word in every cycle, zero timing offset and the decoder at |
|                        |                  | go, against the model. It prints the symbols per cycle and     |
|                        |                  | gives the activity for power.                                  |
+------------------------+------------------+----------------------------------------------------------------+
| ppm                    | bench run        | timing offsets of +100 and -100 ppm at 75 Msym/s, symbol count |
|                        |                  | and values against the model                                   |
+------------------------+------------------+----------------------------------------------------------------+
| backpressure           | bench run        | code sequences go, one more, stop, one more held, stop then    |
|                        |                  | go, and random codes, against a decoder model that fails on    |
|                        |                  | any symbol beyond its room                                     |
+------------------------+------------------+----------------------------------------------------------------+
| switch                 | bench run        | back-to-back bursts of different beams and of one beam, symbol |
|                        |                  | by symbol across the switch, and read-back of the written      |
|                        |                  | state through a later burst                                    |
+------------------------+------------------+----------------------------------------------------------------+
| protocol               | bench run        | bursts that break the length or guard rule, their counts and   |
|                        |                  | the dropped write-back                                         |
+------------------------+------------------+----------------------------------------------------------------+
| prediction             | bench run        | dark times from zero to beyond 2^24 words with nonzero rates,  |
|                        |                  | and a 30 degree prediction error around the header update      |
+------------------------+------------------+----------------------------------------------------------------+
| drain                  | bench run        | a long burst, a minimum-length burst and a long burst with the |
|                        |                  | decoder held at stop, against the model and the counters       |
+------------------------+------------------+----------------------------------------------------------------+
| resets                 | bench run        | each reset alone in mid-traffic, an AHB access and a strobe in |
|                        |                  | the first cycle after each reset ends, and the configuration   |
|                        |                  | against the core's behaviour                                   |
+------------------------+------------------+----------------------------------------------------------------+
| ahb                    | bench run        | back-to-back reads and writes, IDLE and BUSY transfers,        |
|                        |                  | ``ahb_hready`` low from another slave, and an access to every  |
|                        |                  | register                                                       |
+------------------------+------------------+----------------------------------------------------------------+
| expiry                 | bench run        | dark times beyond 2^31 and 2^32 words, with the scan's write   |
|                        |                  | meeting a write-back of the same beam                          |
+------------------------+------------------+----------------------------------------------------------------+
| config_order           | bench run        | configuration writes in successive bus cycles, among them a    |
|                        |                  | disable and an enable of one beam                              |
+------------------------+------------------+----------------------------------------------------------------+
| context-switch probe   | own check        | cycles from the registered strobe to the burst's first         |
|                        |                  | derotated symbol, with and without an extra symbol from the    |
|                        |                  | old burst                                                      |
+------------------------+------------------+----------------------------------------------------------------+
| floorplan check        | own check, in CI | the placed design against the floorplan and scan targets:      |
|                        |                  | the outline of the freeze, utilization at the freeze and now,  |
|                        |                  | keep-outs, pin sides, macro orientation and gaps, chains,      |
|                        |                  | routing layers, and cell area by band, unit and kind, held to  |
|                        |                  | the band caps after the tree (before it by ``check-bands``,    |
|                        |                  | outside CI)                                                    |
+------------------------+------------------+----------------------------------------------------------------+
| utilization script     | own check        | standard-cell area over core area minus macro area, for the    |
|                        |                  | core and for each channel                                      |
+------------------------+------------------+----------------------------------------------------------------+
| placement, global      | flow runs        | placement density and routing congestion for each channel and  |
| route                  |                  | corridor, recorded in runs/                                    |
+------------------------+------------------+----------------------------------------------------------------+
