====================
PTRK design review
====================

The plan of the block was worked through against the requirements before any
design work, with concrete cases for normal operation, limits, errors, mode
changes and the area and timing budgets. Every fault below was shown with a
failing case, and each is fixed in the PTRK block specification, or for the
floorplan and the budgets in the PTRK physical plan. Cases R1 to R11 come
from the first pass and R12 to R16 from a second pass over the corrected
plan. R17 to R25 were found in later work. Work that changes the
architecture is checked in the same way, and its faults are added here. The
review of the physical plan's revision after the first full pass (V1 to V5)
and the review of the revised plan (V6 to V19) have tables of their own.

A fault is rated high when it breaks a requirement in normal operation or at
a stated limit, and medium when it gives wrong results in a case that is
reachable but rare. Faults of the physical budgets are rated by what they
cost a layout: high when the layout cannot close as planned, medium when a
check or a layout run fails on them, and low when they spend margin without
a gain. A rating between two levels is given as a range.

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
| R20  | Three beams of 2,000-word bursts, each dark  | high     | Entries 11 and 12 run at 22 bits and are     | model dark_evm (make       |
|      | for 20,000 to 60,000 words. Entry 11 held 14 |          | stored in 14 bits as exponent and mantissa.  | dark-evm), bench           |
|      | bits of 2^-20 and saturated over E, while    |          | A prediction that saturates entry 11 clears  | prediction (case           |
|      | entry 12 kept growing, so the header         |          | entry 12, and S and K2 are clamped to their  | covariance_range)          |
|      | update's K2 came out up to five times too    |          | widths.                                      |                            |
|      | large. From the third round the rates walked |          |                                              |                            |
|      | to -437,000 against zero and the error       |          |                                              |                            |
|      | vector magnitude reached 0.73.               |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R21  | With one engine the divider took the carrier | high     | The sum reciprocals are kept current in the  | bench prediction (case     |
|      | sum, the magnitude and the timing sum in     |          | background, so an update waits only for the  | guard_update),             |
|      | turn. A burst ending with pilot block 1 on   |          | magnitude. The timing loop's update is       | correction-margin check    |
|      | its last word and the next strobe 96 cycles  |          | posted 75 cycles after the last word, 79     |                            |
|      | later lost the timing loop's update, which   |          | with a full input FIFO.                      |                            |
|      | was posted 107 cycles after the last word,   |          |                                              |                            |
|      | and wrote back a mixed state.                |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R22  | Beams 1 and 2 enabled, a BEAM_ENABLE write   | high     | A write in the strobe's cycle comes after    | bench protocol (cases      |
|      | that disables beam 1 reaches the core in     |          | the strobe. Acceptance, the restore's source | disable_at_strobe and      |
|      | cycle 1 of beam 1's switch. The strobe was   |          | and the ending burst's capture and           | disable_at_own_strobe, the |
|      | accepted by the old bits, but the new burst  |          | forwarding take the bits from before it. The | write swept over 16        |
|      | was not marked disabled, so the next strobe  |          | write then marks a new burst of that beam    | cycles)                    |
|      | wrote it back and set its state-valid bit    |          | disabled and cancels the capture's write-    |                            |
|      | again. With the ending burst of beam 1       |          | back.                                        |                            |
|      | itself, the capture took the write while the |          |                                              |                            |
|      | restore did not, so the ending state was     |          |                                              |                            |
|      | neither written nor forwarded.               |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R23  | A 100-word burst of beam 5, 150 idle cycles, | medium   | The input stage tells the buffers that an    | bench protocol (cases      |
|      | then an ignored strobe. The buffers counted  |          | ignored strobe ended the running burst, 32   | ignored_end and            |
|      | a burst as ended only at the next accepted   |          | cycles after the strobe when no accepted     | ignored_ends)              |
|      | burst's first symbol, so none of the 100     |          | strobe came first, and the burst becomes     |                            |
|      | symbols was read out until another accepted  |          | ready.                                       |                            |
|      | strobe came.                                 |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R24  | A burst of beam 21 of 1 to 8 words, ended by | medium   | Two switches can be in flight. The restore   | bench switch (case         |
|      | the strobe of beam 20. The second strobe     |          | registers have a bank for each, a predict    | switch_short, spacing 1 to |
|      | aborted the first switch's predict, reloaded |          | step is never aborted, the psi passes go     | 12 words), context-switch  |
|      | its restore registers and posted its own     |          | first in one multiplier pass each, psi and r | probe                      |
|      | values before the short burst's first word   |          | queue in the timing accumulator and theta    |                            |
|      | had taken the old ones, so the short burst   |          | and f have a bank each. A third strobe       |                            |
|      | was derotated with the other burst's state.  |          | within 8 cycles of the first is outside the  |                            |
|      |                                              |          | specification.                               |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+
| R25  | Shift mode set case analysis 1 on scan_en    | medium   | scan_en is timed from its port in shift mode | run scan-1 at placement;   |
|      | and functional mode 0, so no path from the   |          | with its 10 ns budget against both clocks,   | sign-off of the next       |
|      | port was timed at sign-off, and only the     |          | setup and hold, and only scan_mode stays     | routed layout              |
|      | flow's own bound saw the enable tree that    |          | constant.                                    |                            |
|      | reaches every scan flop and clock gate.      |          |                                              |                            |
+------+----------------------------------------------+----------+----------------------------------------------+----------------------------+

Review of the revision after the first full pass
=================================================

The first full pass routed the frozen RTL four times (routes 3 to 6) without
closure, and the physical plan was revised with budgets for the next layout.
The revision was worked through in the same way, against the requirements,
the plan and the synthesis, placement and routing records, and it was fixed
for every fault below. The next review of the revised plan has its own table.

+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| id   | failing case                                 | severity | fix                                          | covered by                   |
+======+==============================================+==========+==============================================+==============================+
| V1   | A draft of the revision capped channel A at  | high     | Each band gets its own budget from the units | cell area by band after the  |
|      | 60% and held the whole design to 534,000 um2 |          | assigned to it. Channel A is capped at 72%,  | tree for every layout        |
|      | after the tree. At 60% channel A holds       |          | near the density at which route-3 and        | (route-5's is in the         |
|      | 358,100 um2, while the channel-A units,      |          | route-5 held it, the corridors are credited  | physical plan), global route |
|      | 87.6% of the area, would need about 468,000  |          | with the macros' own registers only, and the | of the next layout without   |
|      | um2 of the 534,000, and that total also      |          | channel-A units have a budget of their own:  | overflow                     |
|      | counted the corridor and gap area that the   |          | about 419,000 um2 after the tree, 349,100    |                              |
|      | draft kept for the macros' own registers.    |          | um2 synthesized at 20% growth.               |                              |
|      | The channel-A logic left over would again    |          |                                              |                              |
|      | have gone to the corridors and the thin      |          |                                              |                              |
|      | channels, which raised the overflow from     |          |                                              |                              |
|      | 47,194 (route-5) to 62,455 in route-6.       |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| V2   | The outline is fixed, so a design made       | medium   | The starting utilization is measured once,   | floorplan check in CI        |
|      | smaller after the freeze starts lower in it  |          | on the netlist at the freeze (47.83%,        | against the frozen outline,  |
|      | (44.4% at 448,614 um2), while the floorplan  |          | synth-8), which fixed the outline. Later     | seen to fail once on a       |
|      | check requires 47 to 48% of the current      |          | changes may make the design smaller in it    | changed outline. The check   |
|      | netlist and fails on the first area change.  |          | and never make the outline larger. The check | still judges the current     |
|      | Deriving the outline again at 48% would take |          | holds the frozen outline and reports both    | netlist, so this row stays   |
|      | 17 rows (46 um) from the channels at that    |          | figures.                                     | open until it changes.       |
|      | size, and 23 rows (63 um) at 43%.            |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| V3   | Placed delay was 1.5 to 1.9 times the delay  | medium   | The ratio is measured first on a compact     | run compact-1 with placed    |
|      | before placement while the units were spread | to high  | placement of the channel-A units, the slack  | slack by unit (not yet run), |
|      | over the die (route-2). At those ratios a    |          | that each unit needs follows from it, and    | context-switch probe after   |
|      | placed slack of -0.6 ns needs 3.5 to 5.2 ns  |          | each timing change is costed in cycles       | each RTL change              |
|      | of slack before placement, and synth-8 has   |          | against the bound and in area against the    |                              |
|      | +0.76 ns. More pipeline stages would break   |          | channel-A budget.                            |                              |
|      | the 24-cycle bound, of which 23 cycles are   |          |                                              |                              |
|      | used, and a tighter mapping costs 10% of the |          |                                              |                              |
|      | area for 0.82 ns (synth-8b).                 |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| V4   | The draft's budgets of 20,000 um2 for the    | medium   | The designed tree is built and measured on   | tree run on route-5's        |
|      | tree and 5,000 um2 for hold buffers had no   |          | route-5's database (area, arrival spread,    | database, recorded in runs/  |
|      | measurement behind them. In tree-1, hanging  |          | hold at ss and ff) before its budget is      | (not yet run), then the      |
|      | the macro clock pins on register leaves      |          | fixed, and it balances the macro pins with   | clock-tree script and        |
|      | worsened hold to -1.71 ns, and every         |          | their wrappers' registers rather than moving | sign-off's clocks check on   |
|      | structure that moved gates or macro pins     |          | them. Route-5's own tree and hold areas      | the next layout              |
|      | ended between -1.07 and -1.89 ns. The        |          | (40,753 and 12,944 um2) are given apart from |                              |
|      | route-5 column quoted route-4's tree and     |          | route-4's.                                   |                              |
|      | hold areas.                                  |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| V5   | A draft of the revision thinned the met4     | low to   | The grid changes only where the demand per   | per-cell demand of met2 and  |
|      | straps for routing. Of the overflow in the   | medium   | routing cell in the corridors shows the      | met4 in the corridors of row |
|      | congested cells that route-5's global route  |          | vertical layers short of tracks.             | 2 from the next global route |
|      | lists, 85% lies over the macros, where no    |          |                                              |                              |
|      | met4 strap runs, and met4 was only 55 to 62% |          |                                              |                              |
|      | used over the block (route-5, route-2).      |          |                                              |                              |
|      | Thinning would reach at most 15% of the      |          |                                              |                              |
|      | overflow and spend IR margin on it.          |          |                                              |                              |
+------+----------------------------------------------+----------+----------------------------------------------+------------------------------+

Review of the revised plan
==========================

The revised physical plan was reviewed again against the requirements alone,
with its area, timing, clock, power and late-change budgets recomputed. Each
fault was then checked against the run records, the flow scripts and
route-5's databases, and the plan was fixed for it. Where a fault held only
in part, its row says which part and why. Counts of sites, cells, flops,
scan links and crossing nets come from route-5's database after the tree.
Rows whose covering run is marked planned are fixed in the plan but not yet
built or run.

+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| id     | failing case                                   | severity   | fix                                            | covered by                     |
+========+================================================+============+================================================+================================+
| V6     | At 20% growth the channel-A units had 349,100  | high       | Growth is budgeted per flop (6.4 um2 of scan   | tree run on route-5's database |
|        | um2 synthesized. Scan and the stock tree alone |            | plus the tree's 3.65 um2 at most) and as       | and compact-1 (both planned),  |
|        | add 11.6 um2 to each of their 5,930 flops,     |            | shares of the logic for hold (2.7%) and repair | band-area check on the next    |
|        | 68,800 um2 or 19.7 points, which left 1,000    |            | (7.6%), each a ceiling from route-5 that only  | layout (planned), synthesis of |
|        | um2 for hold buffers and repair against about  |            | a measurement lowers. With the sites of V11    | each RTL cut                   |
|        | 43,400 um2, their 87.6% share of route-5's.    |            | the channel-A units must synthesize to 307,400 |                                |
|        |                                                |            | um2, 81,200 um2 below the five measured        |                                |
|        |                                                |            | changes, and cuts are ranked by their value    |                                |
|        |                                                |            | after the tree.                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V7     | Nothing held the band caps. The density caps   | high       | Hard placement blockages over 44% of channels  | band-area check (planned,      |
|        | of routes 4 and 5 were removed before          |            | B and C east of the west column, 78% of the    | first seen to fail on          |
|        | legalization, channel B had none, the          |            | corridors and margins and 17% of the column,   | route-5's database), cell area |
|        | corridors had 40% against a budget of 16% and  |            | away from the macros' pins, kept through every | by band of the next layout     |
|        | channel C 85% against 40%, and the tree, hold  |            | placement step. A band-area check after the    |                                |
|        | buffers and repair were placed freely. Route-5 |            | tree fails the run.                            |                                |
|        | ended 48,900 um2 over in channels B and C,     |            |                                                |                                |
|        | 36,700 um2 in the corridors and margins and    |            |                                                |                                |
|        | 14,600 um2 in the west column.                 |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V8     | Partly right. The plan said that a stage off   | medium to  | The short paths of route-3 are listed with     | compact-1 with placed slack by |
|        | the switch costs no cycle, which holds, but    | high       | their cycles in the switch. The spare cycle    | unit (planned), context-switch |
|        | every short path except the output stage's     |            | goes to the derotator (2,200 to 2,600 um2).    | probe after each RTL change    |
|        | lies on the switch, so the one spare cycle     |            | The accumulators close by placement (r of 1.13 |                                |
|        | covers only one of them. The accumulators'     |            | or less from compact-1) or by logic            |                                |
|        | loops cannot take a stage and meet only at r   |            | restructured within the cycle, and the         |                                |
|        | of 1.13 to 1.35. The cost of 6,000 um2 a stage |            | interpolator, the carrier accumulator's output |                                |
|        | applies to the 192-bit state, not to the       |            | and the context engine take no stage.          |                                |
|        | derotator, whose stage is 70 to 80 bits.       |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V9     | Partly right. The case of a 12.2 ns placed     | low        | The timing budget states the derate, takes     | compact-1 (planned),           |
|        | path signing off at 12.81 ns counts the derate |            | 11.3 ns per path and 3.4 to 5.0 ns of slack    | sign-off's timing of the next  |
|        | twice: the flow has read the constraints with  |            | before placement at r of 1.5 to 1.9, gives     | layout                         |
|        | the 5% derate since its first run, so every    |            | bst_beam 6.5 ns of derated delay, and budgets  |                                |
|        | figure before placement, placed and after the  |            | about 0.1 ns for unshared clock branches       |                                |
|        | tree carries it, and the ratio r is unchanged. |            | inside a unit.                                 |                                |
|        | The plan did not say so, its 0.16 ns of setup  |            |                                                |                                |
|        | was low for the mux-D flop at ss (about 0.45   |            |                                                |                                |
|        | ns), the 6.96 ns of bst_beam left out setup    |            |                                                |                                |
|        | and derate, and the derate on clock branches   |            |                                                |                                |
|        | that launch and capture do not share was not   |            |                                                |                                |
|        | budgeted.                                      |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V10    | The other units have 1,961 flops in 60,000 um2 | medium     | Recounted per flop. The register file stands   | band-area check on the next    |
|        | and grow by 43%, to 85,900 um2 after the tree, |            | in the west column and must come about 11,000  | layout (planned), synthesis of |
|        | not 72,000 um2. The register-file group alone  |            | um2 smaller after the tree. The first          | the RTL cut, open until the    |
|        | comes to 42,800 um2, against 31,700 um2 that   |            | candidate is the configuration held twice,     | cut is made                    |
|        | the west column leaves beside the burst-buffer |            | which changes how reads are answered and goes  |                                |
|        | control and ECO 2.                             |            | through the specification and this review      |                                |
|        |                                                |            | first. Until then the column is over its       |                                |
|        |                                                |            | budget.                                        |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V11    | Free areas were taken from the band outlines,  | medium     | Free areas are the sites of each band's rows   | band-area check, which counts  |
|        | ignoring the 2 um halos, partial rows and      |            | less the taps, counted on route-5's database,  | the sites of the layout's own  |
|        | taps. Channel A has 577,558 um2 of sites less  |            | and every band budget is recomputed from them  | database (planned)             |
|        | taps, not 596,852 um2, channel B 74,628 um2,   |            | (channel A 415,800 um2).                       |                                |
|        | not 82,600 um2, and channel C 52,513 um2, not  |            |                                                |                                |
|        | 57,800 um2. At 72% channel A held 14,000 um2   |            |                                                |                                |
|        | less than planned.                             |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V12    | Channel C (35.68 um, 52 met3 tracks) held the  | medium     | Tracks per cut are counted in channels B and C | crossing count per cut on the  |
|        | register file with 108 south pins spread along |            | and held to two thirds of met3. The register   | next placement (planned),      |
|        | the edge. In route-5, 80 nets crossed channel  |            | file and the south pins move to the west       | global route of the next       |
|        | C at the gap between the buffers. Moving the   |            | column, the read address registers to channel  | layout                         |
|        | register file to the west column then sends    |            | B, and channel C keeps the 32 write-data       |                                |
|        | 135 wires through the 40 um west margin of row |            | wires. The state rows move 20 um east so that  |                                |
|        | 2, which has about 122 tracks.                 |            | the west margin of row 2 is 60 um wide (about  |                                |
|        |                                                |            | 182 tracks).                                   |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V13    | Partly right. The plan gave no driver or       | medium     | The clock-tree budget gives each used macro    | tree run on route-5's database |
|        | branch rule for the macro clock pins, no       |            | clock pin its own buffer within 20 um, hung    | (planned), clock-tree script   |
|        | transition limit and no insertion ceiling, and |            | from the net that feeds its wrapper's register | and sign-off's clocks check on |
|        | the four unused port-1 clocks (u_state0 to     |            | leaves, a limit of 0.20 ns at ss for 150 ps at | the next layout                |
|        | u_state3, three of the eight pins beyond 0.3   |            | tt, 4.0 ns of insertion for the decoder port   |                                |
|        | ns in route-5) were on the tree. The decoder's |            | registers, and the unused port-1 clocks tied   |                                |
|        | port delays count from a register near the     |            | low in the wrapper (RTL change planned), 12    |                                |
|        | mean arrival, so the insertion delay itself    |            | macro clock pins in all.                       |                                |
|        | does not use up the 5.66 ns. Only skew and the |            |                                                |                                |
|        | derate on the insertion do.                    |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V14    | The room for ECO 1 rested on the 85% cap of    | medium     | Hard-blocked patches drawn after global        | free sites of each patch       |
|        | channel A, which is removed before             |            | placement, 1,500 um2 beside the                | recorded with the next layout  |
|        | legalization, after which the tree, hold       |            | predicted-covariance registers and twice 200   | (planned), ECO 1 and ECO 2     |
|        | buffers and repair may fill the sites beside   |            | um2 in the west column for ECO 2, which only   | benches and sign-off (planned) |
|        | the predict path that ECO 1 must reach with at |            | the ECO scripts remove.                        |                                |
|        | most 200 moved cells.                          |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V15    | Partly right. ECO 1 puts a multiplexer (0.3 to | medium     | The paths into the registers that take the     | slack of those endpoints in    |
|        | 0.7 ns at ss) with a select fanned out to 84   |            | predicted covariances keep 1.0 ns of setup     | the next layout's records      |
|        | bits into the covariance path, and the base    |            | slack at ss, placed and at sign-off.           | (planned), ECO 1 sign-off      |
|        | kept no slack for it. The spare cycle of the   |            |                                                | (planned)                      |
|        | switch does not serve, because the covariance  |            |                                                |                                |
|        | predict runs after the switch, off the path to |            |                                                |                                |
|        | the first derotated symbol.                    |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V16    | Partly right. The ECO 2 flag is set in         | medium     | The plan requires the clear to reach the flag  | ECO 2 bench and the crossing   |
|        | clk_core, so an AHB-Lite clear needs a path    |            | as a transfer of the existing configuration    | check of the eco12 variant     |
|        | into clk_core, and a set in the cycle of a     |            | handshake and a set to win over a clear in the | (planned)                      |
|        | clear had no stated outcome. A toggle through  |            | same cycle. Its room is the ECO 2 patches of   |                                |
|        | a new synchronizer would add a crossing that   |            | V14. The details belong to the ECO             |                                |
|        | the architecture does not allow, since the     |            | specification.                                 |                                |
|        | configuration handshake can carry the clear.   |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V17    | Scan chains were stitched in bands across the  | low        | Chains are stitched region by region, each     | floorplan check counting links |
|        | whole core, so flops on opposite sides of a    |            | region touching the next, so that no link      | across a macro (planned), scan |
|        | macro followed each other. In route-5, 55 of   |            | crosses a macro (scan script, planned).        | flush                          |
|        | the 7,014 links crossed a macro on both        |            |                                                |                                |
|        | L-shaped routes (31,236 um together) and 130   |            |                                                |                                |
|        | were longer than 300 um.                       |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V18    | Partly right. The estimate took 54 mV at 1.8 V | low        | The IR estimate uses 48 mV, 62 straps and the  | sign-off's IR check on every   |
|        | and 57 straps spread evenly. At 1.60 V the     |            | logic under channel A, 17 mV at route-5's      | layout (0.21% in route-5)      |
|        | limit is 48 mV, each net has 62 straps, and    |            | power as an upper bound, and states the        |                                |
|        | the logic draws its current mostly under the   |            | block's share.                                 |                                |
|        | 13 or 14 straps over channel A, about 0.17 V   |            |                                                |                                |
|        | per watt of logic, so the headroom is 0.28 W,  |            |                                                |                                |
|        | not 1.5 W. The share itself stands: the        |            |                                                |                                |
|        | specification's 3% is this level's share from  |            |                                                |                                |
|        | the strap ends, and the block is one level.    |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V19    | The plan's figures did not follow from the     | low        | The text gives the layout as built, and the    | floorplan check of the next    |
|        | layout: the macro origins are on neither the   |            | next floorplan puts the macro origins on the   | layout (planned)               |
|        | site grid nor the rows, every macro edge lies  |            | site grid and the rows (planned).              |                                |
|        | inside a routing cell (top edges 0.8 um above  |            |                                                |                                |
|        | a grid line), route-4's scan part includes     |            |                                                |                                |
|        | flop upsizing that route-5's counts under      |            |                                                |                                |
|        | sizing, and the farthest bst_beam register is  |            |                                                |                                |
|        | west of u_state5, not u_state2.                |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+

Review of the expiry scan on port 0
===================================

The expiry scan read its flag and time words through port 1 of ``u_state4``
and ``u_state5`` up to route-17, and it now reads them through port 0 (run
route-19). The change was reviewed against the requirements and the changed
plan alone, with strobes, write-backs and resets placed in each cycle around
the scan's read. No fault was found in the port-0 timing itself. The
findings below were fixed in the plan.

+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| id     | failing case                                   | severity   | fix                                            | covered by                     |
+========+================================================+============+================================================+================================+
| V20    | A beam dark for just under 2^31 words runs a   | medium     | The scan watches port 0 from its read cycle to | bench expiry covers the flag   |
|        | long burst. The scan reads it in cycle c, a    |            | its write cycle and drops its write on any     | write. Case scan_window, run   |
|        | strobe ends the burst in c+1, its write-back   |            | write-back of its beam in that window, as it   | by bench expiry and steered    |
|        | is presented in c+2, and the scan's check in   |            | did with port 1. The specification now states  | by make scan-window, puts six  |
|        | c+3 already sees the new strobe's time and     |            | that window.                                   | write-backs 0 to 5 cycles      |
|        | finds the beam expired. A scan that watched    |            |                                                | after the scan asks for the    |
|        | for write-backs only from its check cycle      |            |                                                | beam's read, and a copy of the |
|        | would write the old flag word over the new     |            |                                                | RTL that never drops the write |
|        | state.                                         |            |                                                | fails it (scan-window-fault)   |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V21    | A strobe in every cycle takes port 0 each      | low        | The specification gives the bound:             | bench expiry (strobes of a     |
|        | time, so the scan would never read. With port  |            | minimum-length bursts leave port 0 free in all | disabled beam every fourth     |
|        | 1 it ran regardless, and the plan gave no      |            | but two cycles of a switch, so a pass takes a  | cycle during the dark          |
|        | bound for a pass over the beams.               |            | few thousand cycles. Only a strobe stream in   | stretches)                     |
|        |                                                |            | consecutive cycles holds the scan back.        |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V22    | The clock-tree texts gave 16, 10 and 12 macro  | low        | Ten pins throughout, route-17's two port-1     | clock-tree script on the next  |
|        | clock pins in three places, and called         |            | failures named as u_state3's unused clock and  | routed layout                  |
|        | u_state5's port-1 clock unused in route-17.    |            | the scan's clock of u_state5.                  |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V23    | Only the clock and select of port 1 were said  | low        | The wrapper ties the clock low, the select     | synthesis of the changed RTL   |
|        | to be tied, which would leave addr1 floating.  |            | inactive and the address to zero.              | (run route-19), sign-off's     |
|        |                                                |            |                                                | structure check on the next    |
|        |                                                |            |                                                | layout                         |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V24    | The claim that a later read cannot disturb the | low        | The table says that the restored words and the | bench switch and prediction    |
|        | restore holds only if the restore takes every  |            | elapsed time are registered at the end of      | cases, context-switch probe    |
|        | word from the read data by the end of cycle 3, |            | cycle 3, as the RTL does.                      |                                |
|        | while the switch table put the elapsed time in |            |                                                |                                |
|        | cycle 4.                                       |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V25    | The free-cycle rule and the unused port 1 were | low        | Each rule is given once, the port-0 schedule   | run route-19                   |
|        | stated several times over, and no run named    |            | in the microarchitecture, and run route-19     |                                |
|        | the RTL that holds the change.                 |            | names the change.                              |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+

Review of the repairs after route-19
====================================

The repairs of rows R20 to R24 change the architecture: the covariance
formats, the update schedule, two context switches in flight, and the
order of the strobe's cycle. They were worked through once against the
requirements and the specification alone, with strobes 1 to 12 cycles
apart, three strobes close together, a core reset between two switches in
flight, R writes near an update, entries at the stored form's exponent
boundaries and ECO 1's dark-time reset, partly with a bench of the engine
alone. No fault was found in the two switches in flight, the stored form's
encoding, the saturation rule or ECO 1's patch. The findings below were
fixed. V30 was found later on the frozen RTL, and V31 while V30 was
being fixed.

+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| id     | failing case                                   | severity   | fix                                            | covered by                     |
+========+================================================+============+================================================+================================+
| V26    | One engine, both sum reciprocals current, a    | high       | An update takes the last reciprocal computed,  | bench prediction (case         |
|        | locked block result. The update job starts and |            | so no gain step waits for a background divide. | guard_update, R writes 70 to   |
|        | the magnitude's divide takes the divider. A    |            | An R write less than 34 cycles before an       | 98 cycles after the strobe,    |
|        | CARRIER_R write with a new value is seen in    |            | update can leave the reciprocal on the earlier | and case r_write_update,       |
|        | the next cycle. The carrier loop's gain step   |            | R, which the order-free rule for parameter     | CARRIER_R seen in the cycle    |
|        | stalled on its stale reciprocal, whose divide  |            | writes allows and the interface now states.    | after block 1's update         |
|        | waited for the magnitude, which the timing     |            |                                                | starts).                       |
|        | loop reads only after the carrier loop. The    |            |                                                |                                |
|        | engine stayed busy until the next strobe, and  |            |                                                |                                |
|        | the burst lost its header correction and every |            |                                                |                                |
|        | later update.                                  |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V27    | A burst that keeps the rules, its last pilot   | medium     | The same fix. The magnitude's divide can still | bench prediction (case         |
|        | block ending on its last word, and CARRIER_R   |            | wait for one background divide, so the state   | r_write_guard, 96-cycle        |
|        | and TIMING_R written 1 to 2 cycles before that |            | is final at most 95 cycles after the last word | guard). TIMING_R is seen 1     |
|        | block's update. The stalls for two background  |            | (V30 gives the magnitude the divider first).   | cycle before the update, and   |
|        | divides took the timing loop's post to 108     |            |                                                | in a second burst CARRIER_R 2  |
|        | cycles after the last word, 112 with a full    |            |                                                | cycles before and TIMING_R 13  |
|        | input FIFO, past the 96-cycle guard, and the   |            |                                                | cycles after. Case             |
|        | strobe dropped that update.                    |            |                                                | r_write_order covers the       |
|        |                                                |            |                                                | reverse of that order (V30).   |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V28    | A disable of beam b seen in cycle 2 or 3 of a  | medium     | The row states that a forwarding which the     | bench protocol                 |
|        | switch that forwards b's ended burst. Both the |            | strobe chose for its own burst stands, since   | (disable_at_own_strobe, the    |
|        | row for a disable while a burst runs and the   |            | that burst started before the disable.         | write from cycle -8 to 7 of    |
|        | row for a disable before a write-back applied, |            |                                                | the switch)                    |
|        | and the second read as if the forwarded state  |            |                                                |                                |
|        | were cancelled for the strobe's own burst.     |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V29    | Entry 12 of 1,052,671 is stored as e = 12, m = | low        | The specification gives one part in 512 for    | model formulas                 |
|        | 256 and read back as 1,048,576, an error of    |            | entry 11 and one part in 256 for entry 12.     |                                |
|        | about one part in 256, while the specification |            |                                                |                                |
|        | promised less than one part in 512.            |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V30    | A burst that keeps the rules, its last pilot   | medium     | The divider serves the magnitude first, then   | bench prediction (case         |
|        | block ending on its last word. U is the start  |            | the carrier sum, then the timing sum, so the   | r_write_order, which matches   |
|        | of that block's update. TIMING_R is seen at    |            | magnitude's divide waits for the divide in     | the outcome with the new       |
|        | U-1 and CARRIER_R, the next transfer, at U+14, |            | progress only. In the failing case it starts   | TIMING_R at that update and    |
|        | while the timing sum's divide runs. The        |            | at U+16, and the timing loop's post comes at   | the new CARRIER_R from the     |
|        | carrier sum takes the divider ahead of the     |            | U+51, 91 cycles after the last word. A sum     | next burst)                    |
|        | magnitude, so the magnitude's divide starts at |            | that changes 34 cycles before an update is     |                                |
|        | U+33 and the timing loop's gain step comes at  |            | still divided before it, since it waits for    |                                |
|        | U+52. The strobe at the end of the guard       |            | the divide in progress and the carrier sum's   |                                |
|        | (U+57) aborts the engine, the timing update is |            | at most.                                       |                                |
|        | dropped, and the forwarded state matches none  |            |                                                |                                |
|        | of the four allowed outcomes.                  |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+
| V31    | One engine. U is the start of an update with a | medium     | A carrier result that would be loaded between  | bench prediction (case         |
|        | locked block. CARRIER_R is seen at U-16 with   |            | the carrier loop's first and last gain step is | r_write_split, CARRIER_R from  |
|        | the divider free, so the carrier sum's divide  |            | dropped, and the sum is divided again after    | 2,048 to 256 seen at U-16 with |
|        | starts at once and its result is loaded at the |            | the magnitude. The update keeps the earlier R, | entry 11 near 3,800, so the    |
|        | end of U+1. The carrier loop's gain steps run  |            | as the 34-cycle rule allows.                   | two reciprocals lie on either  |
|        | from U+1 to U+4 and read the reciprocal in a   |            |                                                | side of 2^20)                  |
|        | low and a high pass, so K1 takes its low bits  |            |                                                |                                |
|        | from the earlier reciprocal and its high bits  |            |                                                |                                |
|        | from the new one. A divide that starts at U-15 |            |                                                |                                |
|        | gives K1 and K2 different reciprocals, and one |            |                                                |                                |
|        | at U-14 splits K2.                             |            |                                                |                                |
+--------+------------------------------------------------+------------+------------------------------------------------+--------------------------------+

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
|                        |                  | by symbol across the switch, read-back of the written state    |
|                        |                  | through a later burst, bursts of 1 to 12 words ended by the    |
|                        |                  | next beam's strobe (case switch_short), and a restore queued   |
|                        |                  | behind a one-word burst with bit 2 of its rate set, written    |
|                        |                  | back and restored after 600,000 words (case switch_queue)      |
+------------------------+------------------+----------------------------------------------------------------+
| protocol               | bench run        | bursts that break the length or guard rule, their counts and   |
|                        |                  | the dropped write-back, bursts ended by an ignored strobe      |
|                        |                  | (cases ignored_end and ignored_ends), and a BEAM_ENABLE write  |
|                        |                  | swept across the strobe's cycle (cases disable_at_strobe and   |
|                        |                  | disable_at_own_strobe)                                         |
+------------------------+------------------+----------------------------------------------------------------+
| prediction             | bench run        | dark times from zero to beyond 2^24 words with nonzero rates,  |
|                        |                  | a 30 degree prediction error around the header update,         |
|                        |                  | covariance entry 11 over its old 14-bit range and at           |
|                        |                  | saturation (case covariance_range), pilot block 1 ending on a  |
|                        |                  | burst's last word 96 to 101 cycles before the next strobe      |
|                        |                  | (case guard_update), and R writes seen in the cycle after an   |
|                        |                  | update starts or 1 to 2 cycles before the last block's update, |
|                        |                  | and TIMING_R 1 cycle before it with CARRIER_R as the next      |
|                        |                  | transfer, and CARRIER_R 16 cycles before it, matched against   |
|                        |                  | every allowed outcome (cases r_write_update, r_write_guard,    |
|                        |                  | r_write_order and r_write_split)                               |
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
| scan_window            | bench run, in    | six beams whose old word expires at the strobe that ends their |
|                        | expiry           | burst, each read back through its next burst against the       |
|                        |                  | model, so that the write-back stands                           |
+------------------------+------------------+----------------------------------------------------------------+
| scan-window            | own check        | case scan_window from a top that wraps the bench and watches   |
|                        |                  | the scan: each write-back is held until it lands 0 to 5 cycles |
|                        |                  | after the scan asks for the beam's read, from the refused read |
|                        |                  | to the flag write's own cycle, and a flag write after a        |
|                        |                  | write-back of its beam in that window fails the run            |
+------------------------+------------------+----------------------------------------------------------------+
| config_order           | bench run        | configuration writes in successive bus cycles, among them a    |
|                        |                  | disable and an enable of one beam                              |
+------------------------+------------------+----------------------------------------------------------------+
| dark-evm               | own check, in CI | the reported dark-time stimulus through the model (three       |
|                        |                  | beams, eight rounds, dark 20,000 to 60,000 words, two register |
|                        |                  | sets, four seeds), error vector magnitude of symbols 700 to    |
|                        |                  | 1,899 from round 3 on, at most 0.3                             |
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
| macro check            | own check, fault | the kit's back-end rules on windows of the GDS around every    |
|                        | case in CI       | macro, with pin and fill shapes as metal, counting markers     |
|                        |                  | inside the macros, whose cuts sign-off's drc does not read;    |
|                        |                  | it fails on a macro with one via1 cut drawn 50 nm off its own  |
+------------------------+------------------+----------------------------------------------------------------+
| placement, global      | flow runs        | placement density and routing congestion for each channel and  |
| route                  |                  | corridor, per-cell demand of met2 and met4 in the corridors of |
|                        |                  | row 2, recorded in runs/                                       |
+------------------------+------------------+----------------------------------------------------------------+
| compact-1              | flow run,        | the channel-A units placed compactly in channel A alone, the   |
|                        | planned          | ratio of placed to unplaced delay and the placed slack by unit |
+------------------------+------------------+----------------------------------------------------------------+
| tree on route-5        | flow run,        | the designed clock tree on route-5's database: area, arrival   |
|                        | planned          | spread, macro clock pins against their wrappers' registers,    |
|                        |                  | hold at ss and ff                                              |
+------------------------+------------------+----------------------------------------------------------------+
| cell area by band      | flow record      | cell area after the tree in each band of the floorplan,        |
|                        |                  | against the band budgets of the physical plan                  |
+------------------------+------------------+----------------------------------------------------------------+
| band-area check        | own check,       | cell area after the tree in every band against its budget,     |
|                        | planned          | failing the run on any excess, and first seen to fail on       |
|                        |                  | route-5's database                                             |
+------------------------+------------------+----------------------------------------------------------------+
| crossings per cut      | flow record,     | nets across each vertical cut of channels B and C and through  |
|                        | planned          | the west margin of row 2, against two thirds of the tracks     |
+------------------------+------------------+----------------------------------------------------------------+
| room for the late      | flow record,     | free sites in each ECO patch after routing, setup slack on the |
| changes                | planned          | paths into the predicted-covariance registers                  |
+------------------------+------------------+----------------------------------------------------------------+
| ECO benches            | bench runs,      | the patched RTL of the eco1 and eco12 variants against the     |
|                        | planned          | model, the ECO 2 clear among them                              |
+------------------------+------------------+----------------------------------------------------------------+
