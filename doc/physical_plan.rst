====================
PTRK physical plan
====================

The floorplan follows the data flow of the block. The 192-bit state word
leaves six macros at once, goes to the update engine and comes back, and the
restored state goes on to the timing and carrier accumulators within a few
cycles. The six state macros therefore stand in two rows that face one large
channel (channel A), which holds the context engine, the update engine and the
whole sample path from the input stage through the interpolator, the derotator
and the pilot correlator to the output stage. The sample pins enter channel A
from the west edge and the decoder pins leave it on the east edge. The two
burst buffers stand in a third row along the south, with their read ports
facing a narrow channel (channel B) under the mirrored state row and their
write ports facing channel C, which also holds the register file beside the
AHB-Lite pins.

The first plan put channel B, with the sample path, between the two state
rows, so that the restored state, the corrections and the pilot results
crossed row 2 in its 40 um corridors. Runs place-2 to place-6 showed the units
of the sample path spread over both channels and global routing overflowing
(runs/placement.rst), and the floorplan was changed to the one described here
(run place-7).

Figures marked planned are the estimates made before synthesis, at 10.5 um2 a
cell and 400,000 um2 in all. Measured figures name their run in runs/.

Outline
=======

The eight macros cover 1,713,352 um2: six state macros of 190,713 um2 and two
buffer macros of 284,538 um2. Utilization is the standard-cell area over the
core area minus the macro area, and it starts at 48%. The planned cell area of
400,000 um2 therefore needs 833,333 um2 beside the macros, and the core is
2,546,686 um2.

The width is set by row 3, the widest row: a west strip of 170 um for the
buffer write path, the two buffers of 683.1 um, the 40 um gap between them and 43.8
um east of ``u_buf1`` for its read-port pins, 1,620 um in all. The height then
follows from the area, 2,546,686 / 1,620 = 1,572 um. The planned core is 1,620
by 1,572 um, an aspect of 1.03, and the die adds 10 um on each side for the
pins and the strap ends, 1,640 by 1,592 um. The floorplan script snaps both to
the site grid. The outline was computed again by the same rule from the synthesized area
of the frozen RTL and fixed with it. It does not grow after that. From synth-8
(483,086 um2) the core is 1,620.12 by 1,680.96 um, an aspect of 1.04, at a
utilization of 47.83%, and the die is 1,640.36 by 1,702.72 um.

Macro rows
==========

The bands below are those of run place-7, whose outline the floorplan script
computed from the synthesized area of synth-6 (476,143 um2). The script sets
channel C from the area of its units, channel B at 48.3 um before the rows are
put on the 6.9 um grid, and gives channel A the rest.

+----------------+--------------+------------+------------------------------------------------------------+
| band, from the | y in the     | height     | contents                                                   |
| north          | core (um)    | (um)       |                                                            |
+================+==============+============+============================================================+
| north margin   | 1,652.8 to   | 17.3       | taps, ties for the unused port-1 pins of row 1             |
|                | 1,670.1      |            |                                                            |
+----------------+--------------+------------+------------------------------------------------------------+
| row 1          | 1,255.3 to   | 397.5      | ``u_state0`` to ``u_state2``, R0, port 0 facing south into |
|                | 1,652.8      |            | channel A                                                  |
+----------------+--------------+------------+------------------------------------------------------------+
| channel A      | 900.7 to     | 354.6      | capture and write registers of the state macros, context   |
|                | 1,255.3      |            | engine, update engine, input stage, timing accumulator,    |
|                |              |            | interpolator, carrier NCO, derotator, pilot correlator,    |
|                |              |            | output stage, room for ECO 1                               |
+----------------+--------------+------------+------------------------------------------------------------+
| row 2          | 503.2 to     | 397.5      | ``u_state3`` to ``u_state5``, MX, port 0 facing north into |
|                | 900.7        |            | channel A                                                  |
+----------------+--------------+------------+------------------------------------------------------------+
| channel B      | 452.2 to     | 51.0       | read ports of the buffers, port 1 of row 2 (expiry scan)   |
|                | 503.2        |            |                                                            |
+----------------+--------------+------------+------------------------------------------------------------+
| row 3          | 35.7 to      | 416.5      | west strip, ``u_buf0`` and ``u_buf1``, R0, read port       |
|                | 452.2        |            | facing north into channel B                                |
+----------------+--------------+------------+------------------------------------------------------------+
| channel C      | 0 to 35.7    | 35.7       | buffer write path and counters, buffer read addresses,     |
|                |              |            | register file, handshakes                                  |
+----------------+--------------+------------+------------------------------------------------------------+

+------------+------------------------------------+--------------+------------------+--------+
| instance   | macro                              | size (um)    | origin x, y (um) | orient |
+============+====================================+==============+==================+========+
| u_state0   | sky130_sram_1kbyte_1rw1r_32x256_8  | 479.78 x     | 40.0, 1,255.3    | R0     |
|            |                                    | 397.5        |                  |        |
+------------+------------------------------------+--------------+------------------+--------+
| u_state1   | sky130_sram_1kbyte_1rw1r_32x256_8  | 479.78 x     | 559.8, 1,255.3   | R0     |
|            |                                    | 397.5        |                  |        |
+------------+------------------------------------+--------------+------------------+--------+
| u_state2   | sky130_sram_1kbyte_1rw1r_32x256_8  | 479.78 x     | 1,079.6, 1,255.3 | R0     |
|            |                                    | 397.5        |                  |        |
+------------+------------------------------------+--------------+------------------+--------+
| u_state3   | sky130_sram_1kbyte_1rw1r_32x256_8  | 479.78 x     | 40.0, 503.2      | MX     |
|            |                                    | 397.5        |                  |        |
+------------+------------------------------------+--------------+------------------+--------+
| u_state4   | sky130_sram_1kbyte_1rw1r_32x256_8  | 479.78 x     | 559.8, 503.2     | MX     |
|            |                                    | 397.5        |                  |        |
+------------+------------------------------------+--------------+------------------+--------+
| u_state5   | sky130_sram_1kbyte_1rw1r_32x256_8  | 479.78 x     | 1,079.6, 503.2   | MX     |
|            |                                    | 397.5        |                  |        |
+------------+------------------------------------+--------------+------------------+--------+
| u_buf0     | sky130_sram_2kbyte_1rw1r_32x512_8  | 683.1 x      | 170.0, 35.7      | R0     |
|            |                                    | 416.54       |                  |        |
+------------+------------------------------------+--------------+------------------+--------+
| u_buf1     | sky130_sram_2kbyte_1rw1r_32x512_8  | 683.1 x      | 893.1, 35.7      | R0     |
|            |                                    | 416.54       |                  |        |
+------------+------------------------------------+--------------+------------------+--------+

Coordinates are the lower-left corners in the core, snapped to the placement
grid by the script, which finds each macro by its instance name. The top edge
of every macro lies 0.8 um above a multiple of 6.9 um, the global-route cell,
so that no routing cell is cut by a macro edge.

A state macro in R0 has port 0's data, write mask and clock on its south edge,
and the port's address, select and write enable on its west edge, 128 to 171
um from the south. Row 1 in R0 and row 2 in MX therefore both turn port 0's
data pins to channel A, and the address pins sit in the corridor west of each
macro, within 171 um of channel A. The state macros are 40 um from the west
core edge and 40 um apart so that these corridors can hold the address
registers, which take the beam straight from the ports in the strobe's cycle.
The rows end 60.7 um from the east core edge.

Port 1 of row 1 is unused, and its pins are tied where they are. Port 1 of
``u_state4`` and ``u_state5`` serves the expiry scan. In MX its read data and
clock face channel B, while most of its address pins face channel A. Its
capture registers sit at the data pins in channel B.

A buffer macro in R0 has its write port's data on the south edge and its
address, clock and select on the west edge. Its read port has data, clock and
two address bits on the north edge, five address bits and the select on the
east edge, and two address bits on the south edge. The read data are captured
beside the macro in channel B and reach the output stage in channel A through
the corridors of row 2, a whole cycle after capture, ahead of the skid buffer
that serves the decoder's tight loop (PTRK integration notes, Port budgets and
edges). The derotated symbols reach the write side from channel A through the
west margin of row 2, the west strip and channel C. The 40 um gap holds the read address and select of ``u_buf0``
and the write address and clock of ``u_buf1``, and the 43.8 um east margin
holds the read address and select of ``u_buf1``. The read address registers
sit in channel C below the gap and below the east margin.

Channels
========

Each unit is placed in the band that its connections point to. With the
planned cell counts the areas are:

+------------------------------------------+----------------+----------------+------------------+
| unit                                     | cells, planned | area (um2),    | band             |
|                                          |                | planned        |                  |
+==========================================+================+================+==================+
| context engine                           | 3,000          | 31,500         | channel A        |
+------------------------------------------+----------------+----------------+------------------+
| update engines, two                      | 12,000         | 126,000        | channel A        |
+------------------------------------------+----------------+----------------+------------------+
| input stage                              | 1,500          | 15,750         | channel A, west  |
+------------------------------------------+----------------+----------------+------------------+
| timing accumulator and interpolator      | 4,500          | 47,250         | channel A        |
+------------------------------------------+----------------+----------------+------------------+
| carrier NCO and derotator                | 3,500          | 36,750         | channel A        |
+------------------------------------------+----------------+----------------+------------------+
| pilot correlator                         | 4,000          | 42,000         | channel A        |
+------------------------------------------+----------------+----------------+------------------+
| output stage                             | 2,500          | 26,250         | channel A, east  |
+------------------------------------------+----------------+----------------+------------------+
| burst buffer control                     | 2,000          | 21,000         | channel C, west  |
|                                          |                |                | strip            |
+------------------------------------------+----------------+----------------+------------------+
| register file and handshakes             | 3,000          | 31,500         | channel C        |
+------------------------------------------+----------------+----------------+------------------+
| macro wrappers, clock gates,             | 2,000          | 21,000         | corridors,       |
| synchronizers                            |                |                | channel B, at    |
|                                          |                |                | the macros       |
+------------------------------------------+----------------+----------------+------------------+
| total                                    | 38,000         | 399,000        |                  |
+------------------------------------------+----------------+----------------+------------------+

The first synthesis came out at 1.8 times the planned cell count and 1.19
times the planned area (runs/synthesis.rst). The corridors between the state
macros and the margins beside them hold only the macros' own registers and
what the placer puts there under their caps, so channel A carries nearly all
the logic. Its height follows from the area of channel C's units, because
channel B is fixed. The densities of run place-7 after the flow's buffering
and sizing (``3_4_place_resized.odb``) were:

+--------------------------+--------------+--------------+
| band                     | free area    | density      |
|                          | (um2)        |              |
+==========================+==============+==============+
| channel A                | 574,500      | 69%          |
+--------------------------+--------------+--------------+
| channel B                | 82,600       | 75%          |
+--------------------------+--------------+--------------+
| channel C                | 57,800       | 69%          |
+--------------------------+--------------+--------------+
| corridors of row 1       | 72,800       | 32%          |
+--------------------------+--------------+--------------+
| corridors of row 2       | 72,800       | 34%          |
+--------------------------+--------------+--------------+
| west strip, gap and east | 105,800      | 67%          |
| margin of row 3          |              |              |
+--------------------------+--------------+--------------+

Crossings through row 2
-----------------------

The macros block met1 to met4 over their whole area, and met5 carries power
only, so every wire between channel A and the bands south of row 2 passes
through the 180.7 um of row 2 that no macro covers: the west margin, the two
gaps and the east margin. The vertical layers there give about 390 met2 and
196 met4 tracks, and the met4 straps take about one sixth of the met4 tracks,
so about 550 tracks remain before pin access. With the sample path in channel
A, the traffic through row 2 is:

+--------------------------------------------------------+------------+
| signals between channel A and the bands south of row 2 | wires      |
+========================================================+============+
| derotated symbols and flags to the buffers' write      | 45         |
| ports, write addresses and enables                     |            |
+--------------------------------------------------------+------------+
| buffer read data and flags to the output stage, read   | 50         |
| addresses and enables                                  |            |
+--------------------------------------------------------+------------+
| configuration transfer and status word, channel C to   | 90         |
| channel A                                              |            |
+--------------------------------------------------------+------------+
| expiry scan, port 1 of ``u_state4`` and ``u_state5``   | 75         |
+--------------------------------------------------------+------------+
| total                                                  | 260        |
+--------------------------------------------------------+------------+

That is about half of the tracks, against about 110% for the restored state,
corrections and pilot results that crossed row 2 in the first plan. Global
routing of run place-7 reports its congestion in runs/placement.rst.

Keep-outs and density caps
==========================

+--------------------------------+--------------------------------+------------------------------------------+
| region                         | rule                           | reason                                   |
+================================+================================+==========================================+
| every macro                    | placement halo of 2 um         | pin access at the macro edges            |
+--------------------------------+--------------------------------+------------------------------------------+
| corridors and margins beside   | partial blockage at twice the  | room for the macros' own registers, the  |
| rows 1 and 2, and the north    | state wrappers' area over the  | ties and the taps, so that the corridors |
| margin                         | corridor area, between 40% and | of row 2 stay open for the crossing      |
|                                | 60%                            | wires and keep room for their buffers    |
+--------------------------------+--------------------------------+------------------------------------------+
| gap and east margin of row 3   | the same rule with the buffer  | room for the buffers' own registers      |
|                                | wrappers' area                 |                                          |
+--------------------------------+--------------------------------+------------------------------------------+
| channels A and C               | partial blockage, 85% density  | free sites for ECO 1 in channel A and    |
|                                |                                | ECO 2 in channel C after the clock tree  |
|                                |                                | and repair                               |
+--------------------------------+--------------------------------+------------------------------------------+
| whole core                     | global placement density of    | the placer's starting target, which it   |
|                                | 68%                            | raises to fit the free area              |
+--------------------------------+--------------------------------+------------------------------------------+

The caps are partial placement blockages that the floorplan script draws from
the macros' positions and the synthesized wrapper areas. They steer global
placement only and are removed before the first legalization, because the
legalizer ran for more than an hour with them in place (runs/placement.rst).
At 75% on the channels the placer raised its own target to 0.93 (run place-4),
so the channels are capped at 85%. ECO 1 is about 110 gates (about 1,200 um2)
in the predict path in channel A. ECO 2 is a sticky flag with its set, clear
and read logic and one more bit through the status handshake, a few dozen
cells in channels A and C. The free sites left after routing are recorded in
runs/.

Pins
====

+---------+------------------------------------------------+--------+--------+------------------------------------+
| edge    | ports, in order from the south or the west     | pins   | layer  | position                           |
+=========+================================================+========+========+====================================+
| west    | ``smp_data``, ``smp_valid``, ``clk_core``,     | 84     | met3   | evenly over channel A              |
|         | ``rst_core_n``, ``bst_strobe``, ``bst_beam``,  |        |        |                                    |
|         | ``bst_time``                                   |        |        |                                    |
+---------+------------------------------------------------+--------+--------+------------------------------------+
| east    | ``dec_bp``, ``dec_valid``, ``dec_flags``,      | 35     | met3   | evenly over channel A              |
|         | ``dec_sym``                                    |        |        |                                    |
+---------+------------------------------------------------+--------+--------+------------------------------------+
| south   | ``scan_en``, ``scan_mode``, ``scan_in``,       | 108    | met2   | evenly from 100 um inside each     |
|         | ``scan_out``, ``clk_fabric``,                  |        |        | corner                             |
|         | ``rst_fabric_n``, ``ahb_*``                    |        |        |                                    |
+---------+------------------------------------------------+--------+--------+------------------------------------+

The pin script places the ports by name, evenly over each span and on the
routing tracks. Burst control is at the north end of the west edge because
``bst_beam`` is registered beside all six state macros in the strobe's cycle,
with 6.96 ns inside the block. The farthest of those registers, west of
``u_state2``, is about 1.06 mm east and 0.2 mm north of the burst control
pins. The decoder pins face the output stage, and the south pins run along
channel C, where the register file is placed beside them. The pin order goes
to the neighbours (PTRK integration notes, Port budgets and edges) and is
frozen with the base database.

Power grid
==========

+------------+--------------+--------------+--------------+--------------------------------------------------+
| layer      | direction    | width (um)   | pitch (um)   | where                                            |
+============+==============+==============+==============+==================================================+
| met1       | horizontal   | 0.48         | 5.44         | rails along every cell row                       |
+------------+--------------+--------------+--------------+--------------------------------------------------+
| met4       | vertical     | 1.6          | 27.14        | over the channels, the west strip and the        |
|            |              |              |              | corridors, never over a macro                    |
+------------+--------------+--------------+--------------+--------------------------------------------------+
| met5       | horizontal   | 1.6          | 27.2         | across the whole block, over the macros too,     |
|            |              |              |              | ending at the west and east edges                |
+------------+--------------+--------------+--------------+--------------------------------------------------+

The straps use the flow's reference widths and pitches for sky130_fd_sc_hd.
The met4 straps join the met1 rails to the met5 straps wherever cells are
placed. The macro grid joins each macro's power ring, which has vertical met4
bars inside its east and west edges, to every met5 strap that crosses it, with
a 2 um halo. Supply enters at the ends of the met5 straps on the west and east
edges, and the sign-off's power sources are placed there.

Each met5 strap is 1,620 um long at 0.0285 ohm per square, about 29 ohm end to
end, and each net has about 57 of them. Fed from both ends with the current
drawn evenly, a strap drops I R / 8 at its middle, which gives about 35 mV per
watt of block power. The limit of 3% (54 mV at 1.8 V) is therefore met
by the met5 straps alone up to about 1.5 W, and the met4 straps and met1 rails
add their own local drop. The eight macros at 5 mW each draw 40 mW. The
block's power and drop are recorded in runs/ from the sign-off run.

Clock tree
==========

clk_core enters at the west edge between the sample and burst control pins, at
the height of channel A, where most of its registers are. The pin drives a
single ``clkbuf_16`` at the core edge beside it (``flow/clock_root.tcl``), so
that the port's driver in the constraints sees a short net, and the flow's
tree builder clusters the registers by location and buffers the tree from
that buffer, with branches through the corridors of row 2 to channels B and
C. clk_fabric gets the same buffer at its pin.

Each group of registers that shares an enable sits behind one clock gate
(``ptrk_clock_gate``), placed with its group, and the tree is built below each
gate. The gates take ``scan_en`` on their test-enable pins and are open during
shift.

Each state macro's clock pin faces channel A, beside its data pins. The
macro's read data are valid after the falling edge, so about 5 ns remain to
the capture register, a figure that rests on the kit's typical-only macro
model. The capture, address and write registers of each macro sit beside its pins,
and ``scripts/clock_tree.tcl`` reports each macro's clock arrival against the
mean of its wrapper's registers and fails beyond 0.3 ns. The port-1 clock of
every state macro is on the tree, the unused ones too.

clk_fabric enters at the south edge beside the AHB-Lite pins and serves the
register file and the fabric sides of the handshakes in channel C. The
insertion delay and skew of both trees are recorded in runs/. The tree is
frozen for the late changes, and their new flip-flops join existing leaves.

Scan
====

All flip-flops are mux-D scan flops. clk_core has eight chains and clk_fabric
one, and no chain mixes the domains or ends on a synchronizer's first stage.
The chains are stitched by location after global placement: the flops of each
clock are ordered in a serpentine over 20 um bands from the south and cut into
chains of equal length, and each chain ends in a last stage beside its
``scan_out`` pin on the south edge. The chain lengths are in the flow's
``scan_chains.txt`` and in runs/. The new flip-flops of the late changes join
the chains beside them.

Late changes
============

ECO 1 and ECO 2 are applied to the routed base database, so that the frozen
RTL and the flow still rebuild the base unchanged. ``make eco-db
VARIANT=eco1`` runs ``flow/eco.tcl`` with the change script ``flow/eco1.tcl``
on the final database of the base, and ``VARIANT=eco12`` runs it with
``flow/eco2.tcl`` on the database of ECO 1. Each writes
``build/eco/VARIANT/`` with the database, netlist, DEF, SPEF, chain listing
and GDS. The patched RTL that each database must match comes from ``make
eco-rtl`` and ``make eco-synth``.

A change script creates cells by master and finds the nets it joins by the
names of registers, clock gates and ports, which keep the RTL's names through
synthesis. ``flow/eco.tcl`` then does the physical work in the order below.

+-------------------+-------------------------------------------------------------+
| step              | what is done                                                |
+===================+=============================================================+
| targets           | a gate is aimed at the median of the placed pins on its     |
|                   | data nets, a new flop at the flop whose clock leaf and scan |
|                   | position it takes, and a target over a macro goes to the    |
|                   | macro's nearest edge                                        |
+-------------------+-------------------------------------------------------------+
| room for flops    | a new flop takes the span of sites nearest its target that  |
|                   | holds only gates of at most six sites, and the legalizer    |
|                   | places those gates again (flops, taps and clock-tree cells  |
|                   | never move)                                                 |
+-------------------+-------------------------------------------------------------+
| legalization      | filler is taken out within 100 by 40 um of every new or     |
|                   | displaced cell, every other cell is locked, and detailed    |
|                   | placement runs with a limit of 100 by 40 um                 |
+-------------------+-------------------------------------------------------------+
| scan              | a new flop enters its chain right behind its neighbour, and |
|                   | the chain listing is written again for the scan flush       |
+-------------------+-------------------------------------------------------------+
| routing           | incremental global route of the changed nets, their old     |
|                   | wires taken off, and one detailed-routing pass, in which    |
|                   | the router keeps every net that still has its wires         |
+-------------------+-------------------------------------------------------------+
| fill and views    | filler placed again under the change's own prefix, openRCX  |
|                   | with the flow's rules, then the flow's KLayout merge        |
+-------------------+-------------------------------------------------------------+

The macros, pins and clock tree are frozen, and at most 200 existing cells may
move in each change. Sign-off holds this with the ``[frozen]`` table and the
``cells_moved`` goal of ``signoff/ptrk-eco1-frozen.toml`` and
``signoff/ptrk-eco12-frozen.toml``, both against the base's final database.
Note that the router's pin access takes most of the run time, because it
covers every instance whatever the size of the change.

ECO 1 adds no flop. The reset is taken in cycle 4 from the registered elapsed
time, so its cells sit between the elapsed-time, switch-cycle and covariance
registers in channel A.

+-------------------------------------------+-------+----------------------------------+
| group                                     | cells | masters                          |
+===========================================+=======+==================================+
| elapsed time above 2^20                   | 12    | nor4, nor2, and4, nand3, nand2,  |
|                                           |       | a21oi                            |
+-------------------------------------------+-------+----------------------------------+
| cycle 4 of an accepted switch             | 4     | nor4, nand4, nor2                |
+-------------------------------------------+-------+----------------------------------+
| select buffers, one per covariance entry  | 6     | buf_2                            |
+-------------------------------------------+-------+----------------------------------+
| acquisition values into the covariance    | 84    | mux2 (diagonal entries), and2b   |
| registers                                 |       | (cross terms, reset to zero)     |
+-------------------------------------------+-------+----------------------------------+
| covariance clock-gate enables             | 2     | or2                              |
+-------------------------------------------+-------+----------------------------------+
| covariance job cancelled                  | 1     | and2b                            |
+-------------------------------------------+-------+----------------------------------+

The change to the covariance job's condition (``predict_acq``) has no cells,
because with one engine the predict starts in cycle 3, where the condition
is unchanged.

ECO 2 adds three flops and 22 gates. ``u_cdc_status.late_pending_reg`` and
``u_cdc_status.u_source.hold[80]_reg`` are on clk_core, the latter on the
gated leaf of the status hold register, and ``u_cdc_status.context_late_reg``
is on clk_fabric.

+-------------------------------------------+-------+----------------------------------+
| group                                     | cells | place                            |
+===========================================+=======+==================================+
| burst ready before its correction         | 6     | burst-buffer control, channel B  |
+-------------------------------------------+-------+----------------------------------+
| pending event and the held status bit     | 2 + 2 | status handshake, channel C      |
|                                           | flops |                                  |
+-------------------------------------------+-------+----------------------------------+
| register address 0x114, clear and read    | 6     | register file, channel C         |
+-------------------------------------------+-------+----------------------------------+
| sticky flag                               | 3 + 1 | status handshake, channel C      |
|                                           | flop  |                                  |
+-------------------------------------------+-------+----------------------------------+
| ERROR response during a core reset        | 5     | register file, channel C         |
+-------------------------------------------+-------+----------------------------------+

Two choices in ECO 2 rest on the synthesized netlist. The phase register of
the register file is one-hot after synthesis, and the write phase is its bit
4 (the recoding table in the synthesis log). The access to 0x114 during a
core reset is made an ERROR through the transfer-size check, because
``ahb_hsize`` feeds nothing but that check. The equivalence check proves both.
