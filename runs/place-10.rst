place-10: band heights and caps for the revised floorplan rule
==============================================================

The revised rule puts every unit that trades words with the state macros
in channel A, at no more than 72% after the tree. Channels B and C take
only the registers at the macros' pins and the cells they drive, at 40%
together. The west strip is held at 60%, and the corridors, side margins
and north margin take the wrappers, taps, ties and tree buffers only.
The floorplan check holds these limits (``scripts/bands.tcl``), reports
them as pending in CI until channel A's units are cut, and fails route-5 on
four of its five rules (``route-5/bands.txt``).

Band heights
------------

``flow/bands.tcl`` used to split the height left beside the rows between
channels A and C by the ratio of their units' areas, as if both were
filled to the same density. For the frozen netlist that gave channel C
37.2 um, which the 6.9 um grid put at 35.68 um. After the planned cut of
17% in channel A's units the same ratio gives 43.95 um, and the grid
moves channel C to 42.58 um, taking 11,180 um2 from channel A, the band
whose density binds. Channel C is now set by what channels B and C must
hold together: the units of channel C and the buffers' wrappers
(43,928 and 2,097 um2 synthesized in ``synth-8-units.txt``), with 20%
growth, at 40%::

  1.2 x (43,928 + 2,097) / 0.40 / 1,620.12 - 48.3 = 36.9 um

The grid puts this at 35.68 um again, so the frozen netlist keeps route-5's
bands (channel A 368.4 um, channel B 51.0 um, channel C 35.68 um), and a
smaller channel A no longer hands height to channel C.

Density caps
------------

The caps steer global placement only and are removed before legalization.
The caps of the margins and channel B follow the wrappers' area. The caps
of the west strip and channel C are their limits after the tree divided by
the growth still to come, which is 1.2 times the synthesized area over the
area after scan replacement (1.088 for synth-8)::

  density caps: state rows 0.22, buffer row and channel B 0.10, west strip 0.55, channel C 0.37 (growth to come 1.088)

=====================================  =========  =========
band                                   route-5    place-10
=====================================  =========  =========
corridors and margins of rows 1 and 2  40%        22%
north margin                           40%        22%
gap and east margin of row 3           40%        10%
channel B                              none       10%
west strip                             none       55%
channel C                              85%        37%
channel A                              85%        85%
=====================================  =========  =========

Run
---

Run place-10 took the frozen netlist (synth-8) through the floorplan and
global placement twice at 3 threads without the timing-driven mode, as CI
places it: once with route-5's caps (before) and once with the caps above
(after). Each global placement was legalized on a copy with the caps
removed and routed globally by ``flow/congestion.tcl``. Both then went on
through the flow's buffering, sizing and detailed placement (``make
place``), and ``flow/congestion.tcl`` ran again on ``3_place.odb``, as in
runs place-7 to place-9. The band figures come from the floorplan check
(``place-10/bands.txt``), the routing figures from the global routes
(``place-10/global-route.txt``)::

  [INFO GPL-0023] Placement target density:       1.0100
  worst setup slack -6.586 ns
  Total           625760        501680           80.17%            17 / 14 / 41029

The check finds each gate's unit through its connections, because the flat
netlist names only the registers. Channel A's units come to 461,800 um2 at
global placement, against 437,400 um2 when each is synthesized on its own,
and most of the difference is scan flops. The configuration handshake
gets 7,000 um2 against 2,200, since the decode logic in front of its
registers goes with them. On the placement with route-5's caps the check
also fails its keep-outs (no cap on the west strip or channel B, 85% on
channel C), which is the bad input of the new cap rules.

==============================================  ================  ================
figure                                          before            after
==============================================  ================  ================
placer's target density                         0.79              1.01
channel A, placed and projected after the tree  60.1%, 65.0%      75.9%, 82.2%
west strip, placed and projected                72.8%, 78.8%      56.7%, 61.3%
channels B and C, projected                     67.5%             19.3%
channel A's units outside channel A (um2)       138,251 (29.9%)   49,506 (10.7%)
other units' cells in the margins (um2)         44,958            25,297
total overflow, legalized global placement      57,679            38,317
overflow over macros, first 20,000 gcells       27,760            21,284
overflow in channel A, first 20,000 gcells      1,254             3,258
placed WNS and TNS (ns), ideal clocks           -7.81, -2,368     -6.59, -2,189
cell area after placement (um2)                 560,844           562,172
channel A after placement, projected            63.8%             80.1%
wire length after placement (m)                 5.09              5.06
met1 and met2 usage after placement             93.4%, 101.2%     87.4%, 98.7%
total overflow after placement                  63,215            41,029
==============================================  ================  ================

With channel B and the margins nearly empty, fewer nets cross the macros,
and the overflow fell by a third at both stages. The cells that those
bands no longer take went to channel A, which stands at 76% after global
placement and 82% projected to the end of the tree, against 72%. Its own
overflow rose 2.6 times, and the placer had to raise its target density to
1.01. The timing accumulator and the input stage spilled 18,900 um2 into
the west strip, 1.3 points over its cap. The frozen netlist therefore does
not fit the rule, and ``make check-bands`` fails on this placement with
four misses (channel A, the west strip, channel A's units outside channel
A and other units in the margins). Channels B and C pass at 19.3%. Setup
slack after placement is 1.2 ns better, but its paths were not examined.

The caps go into the flow, since they keep channels B and C and the margins
to their own cells and cut the overflow with the same netlist. Channel A's
excess is left for the area cut in the RTL.

Figures for the next layout
---------------------------

Channel A is 596,852 um2 in the database, so 72% holds 429,700 um2 of cells.
After route-5's tree, 9,993 um2 of it were taps and 16,289 um2 the state
wrappers' port-0 registers, which belong at the macros' pins in channel A.
Channel A's units, their share of the tree included, therefore have about
403,000 um2 after the tree, or 336,000 um2 synthesized at 20% growth.

Route-5's channel-C units (burst-buffer control, register file, handshakes
and core-side configuration registers) came to 59,928 um2 after the tree.
Channel C holds 23,100 um2 at 40%, and channels B and C together 56,200 um2,
less than those units with the taps, tree buffers and pin registers of the
two channels. Part of them must therefore sit in the west strip, as in
place-10 (14,300 um2 of the register file and the handshakes).

Not run
-------

No clock tree, repair or detailed routing ran, and the slack is that of a
placement without the timing-driven mode, so it is not comparable with
route-5's -8.94 ns. The overflow after placement stands beside the 63,875
to 74,890 of runs place-7 to place-9, which were placed in other modes, and
not beside route-5's figure after the tree.
