Clock tree and routing
======================

route-1: the first floorplan
----------------------------

The tree of run route-1 took 28 seconds. Setup repair against the propagated
clocks (``flow/tree.tcl``, the worst 20% of the failing endpoints) then ran
for 17 minutes and left, after legalization (``route-1/tree-repaired.txt``)::

  worst setup slack -3.283 ns
  total negative slack -797.8 ns
  worst hold slack -0.199 ns

The run was stopped in global routing, once run place-7 had shown the new
floorplan to route with less overflow (``placement.rst``).

route-2: the floorplan of place-7
---------------------------------

Run route-2 took the placed database of place-7 on through the flow. After
the tree and its repair, which inserted 1,140 hold buffers and stopped with
setup and hold misses left (``RSZ-0062``, ``RSZ-0064``), the slack was
(``route-2/tree-repaired.txt``)::

  worst setup slack -3.881 ns
  total negative slack -952.5 ns
  worst hold slack -0.214 ns

The tree is the stock one of the flow. ``scripts/clock_tree.tcl`` read, with
placement parasitics at ss_100C_1v60 (``route-2/clock-tree.txt``)::

  clock      group               pins    min ns   mean ns    max ns   skew ns
  clk_core   registers           6835     4.837     5.773     6.448     1.611
  clk_core   port registers       135     5.398     5.625     6.309     0.911
  clk_fabric registers            634     3.800     4.013     4.271     0.471

and 11 of the 16 macro clock pins more than 300 ps from the mean of their
wrapper's registers, so the script fails on this tree. With the limit set to
0 ps it failed on all 16, as it must. The clock port alone takes 1.28 ns,
because the port's driver (``sky130_fd_sc_hd__buf_2`` in the constraints)
drives 0.23 pF to the first buffers, and the tree builder puts three to five
``delaybuf`` cells on many branches to balance the clock gates and macros,
which it treats as one macro tree of 118 sinks, against the register tree of
3,070 sinks.

Four settings of the tree builder were tried on the placed database of
place-7, each with placement parasitics, before repair:

=====================================  ===============  ==========
setting added to the flow's            clk_core         WNS (ns)
                                       latency (ns)
=====================================  ===============  ==========
none (the flow's)                      4.51 to 6.48     -8.58
balanced levels                        4.51 to 6.48     -8.58
macro clusters of 4 within 100 um      4.55 to 6.93     -8.00
sink clusters of 15 within 50 um       4.51 to 6.48     -8.39
=====================================  ===============  ==========

The settings are ``-balance_levels``, ``-macro_clustering_size 4
-macro_clustering_max_diameter 100`` and ``-sink_clustering_size 15
-sink_clustering_max_diameter 50``. A macro cluster size of 1 crashed the tree builder (signal 11). None of these
changes the spread, so the tree needs its own structure: a buffer at the
clock port, and the clock gates and macros hung from the register tree rather
than a tree of their own.

The worst path after the repair is inside the derotator's last rotation stage
(``route-2/worst-path.txt``): 14.1 ns from ``y4`` to ``out_y`` through about
40 cells. The capture branch is 0.54 ns earlier than the launch branch, of
which the pessimism credit gives back 0.45 ns, so the logic itself is too
deep. After route-2 the RTL was changed (commit "RTL: sixth rotator stage"):
the gain sums of ``x4`` and of its cross term are registered apart and added
in a sixth stage, for both rotators. The context-switch probe then measured
23 cycles at worst against the bound of 24, and the output stage's skid buffer
grew from 11 to 12 entries to keep one symbol per cycle. Run signoff-rot-1
(``--only lock,design,bench``) passed all eleven bench runs at 1.0 symbol per
cycle. No physical run of that RTL has been made yet.

The scan flush (``scripts/scan_flush.sh``) on the database after the tree and
its repair, with the clock and hold buffers in the chains' paths, passed on
all nine chains (``route-2/scan-flush-tree.txt``)::

  scan_netlist: 7469 scan flops, 7469 listed in 9 chains
  scan_flush PASS: 9 chains over 4600 shift cycles

Global routing of route-2 first ran for more than 40 minutes without ending:
after each set of overflow passes the router took the wide-spacing rule off
another batch of the tree's nets and started the passes again. The rules are
now taken off all 272 such nets before routing (``flow/route_layers.tcl``).
The next attempt finished its main route in 8.7 minutes, after 8.4 minutes of
pin access (``route-2/global-route.txt``)::

  met1            151872        146335           96.35%             7 /  4 / 29330
  met2            168620        170067          100.86%             1 /  9 / 28622
  met3            181941        133125           73.17%            11 /  2 / 12434
  met4            115316         72043           62.47%             1 /  6 / 6974
  Total           617749        521570           84.43%            20 / 21 / 77360

It then stopped with ``GRT-0116`` in the flow's incremental route after its
power recovery, which does not take the overflow allowance of the main route.
The hook now adds it to that call as well, and the stage was run again. That
third attempt finished the main route with the same overflow. The antenna
repair that follows (``flow/antennas.tcl``, five passes) found 1,575
violations and then 1,489, inserted 3,529 diodes, and was still rerouting the
changed nets through the congested channels more than 50 minutes later, when
this record was written. Detailed routing has not started in any run.

The overflow by band, from the first 20,000 congested routing cells that the
report lists (``route-2/congestion-bands.txt``, map in
``route-2/congestion.png``, overflow in red, routes over macros in orange),
is highest in channel A, 2,773 in its own cells, nine tenths of it
between x = 600 and 900 um, and in the routes that the router pushed over the
macros of rows 2 and 3 (10,486 and 8,044).

tree-1: clock tree structure
----------------------------

Run tree-1 built the clk_core tree seven ways on the placed database of
place-7, each in a session of its own with placement parasitics at
ss_100C_1v60 and before any repair. The register arrivals are split into
free registers (no clock gate between port and flop) and gated registers.

===========================================  =============  =============  ========  =======
tree                                         free (ns)      gated (ns)     WNS (ns)  hold
===========================================  =============  =============  ========  =======
the flow's                                   5.29 to 6.10   4.98 to 6.43   -8.58     -0.63
macro clock pins left off, hung on the       5.88 to 6.76   5.00 to 7.81   -8.65     -1.71
nearest free leaf of their wrapper after
no insertion delay                           4.21 to 4.95   5.31 to 6.34   -6.74     -1.29
buffer at the port, no insertion delay       3.14 to 3.86   4.36 to 5.87   -6.16     -1.89
as above, each gate moved to the free        3.77 to 4.39   3.10 to 5.81   -7.38     -1.33
clock net nearest its target arrival
as above, each gate moved up its own         3.59 to 5.28   3.38 to 5.18   -6.62     -1.07
branch to the level nearest its target
buffer at the port                           4.91 to 5.60   4.47 to 5.73   -6.90     -0.40
===========================================  =============  =============  ========  =======

Without insertion delay the tree builder no longer delays the register tree
to match the 102 clock gates and 16 macro pins that it puts on a macro tree
of their own, so the free registers arrive about a nanosecond earlier and
the gated ones stay late. Moving each gate to an earlier net of the tree
brought the means together but loaded the upper levels, which spread the
free registers instead. The buffer at the port (``flow/clock_root.tcl``)
improved every figure and is now part of the flow. A tree whose gates are
balanced without loading the register tree's upper levels is still open.

route-3: the sixth rotator stage through detailed routing
---------------------------------------------------------

Run route-3 took the netlist of synth-7 (the RTL of commit "RTL: sixth
rotator stage") from synthesis to the GDS with the floorplan of place-7, the
buffers at the clock ports and no antenna repair (``flow/config.mk``). The
outline follows from synth-7's area, 1,620.12 by 1,678.24 um, one row short
of the frozen outline.

=================================  ==========  ==========  ===========
figure                             route-2     route-3     change
=================================  ==========  ==========  ===========
placed WNS (ns), ideal clocks      -5.50       -4.30       +1.20
placed TNS (ns)                    -2,241      -750        +1,491
placed overflow (signal nets)      63,875      46,465      -27%
WNS after tree and repair (ns)     -3.88       -2.61       +1.27
TNS after tree and repair (ns)     -953        -595        +358
hold after repair (ns)             -0.214      -0.141      +0.073
hold buffers                       1,140       930         -210
clk_core register arrivals (ns)    4.84-6.45   4.18-5.53   spread -0.26
clk_core port registers (ns)       5.40-6.31   4.90-5.38   spread -0.44
macro pins beyond 0.3 ns           11 of 16    10 of 16
overflow after the tree            77,360      58,637      -24%
=================================  ==========  ==========  ===========

The overflow after the tree is on met1 (21,132, 88.5% used) and met2
(21,662, 94.5%), with met3 at 69.7% and met4 at 59.5%
(``route-3/global-route.txt``). With ideal clocks and placement parasitics
the worst unit pairs after repair were the derotator's first rotation stage
(-2.43 ns), the timing accumulator's loop (-1.93 ns), the interpolator
(-1.61 ns) and the carrier accumulator into the derotator (-1.56 ns)
(``route-3/unit-paths.txt``), which the RTL changes after synth-7 address.

The first detailed route of route-3 ran at 8 threads, set to stop after its
fourth pass (``DETAILED_ROUTE_END_ITERATION`` = 3 is the index of the last
pass). Its first pass took 66 minutes and left 219,105 violations, 171,225 of
them shorts, on every layer from met1 to met4
(``route-3/detailed-route-8-threads.txt``)::

  Metal Spacing        0      0  10365      0   5102      0   9591      0   4981
  Short                0     37  52264   1123  37498   2952  57477   1699  18175

At that rate three more passes would have taken more than three hours, so
the run was stopped in its second pass. A second attempt at 6 threads with
the setting at 1 reached the same 219,105 violations after its first pass and
was stopped when it began a second. The layout of route-3 comes from a third
attempt at 14 threads with the setting at 0, one pass, taken on to the final
database and the GDS.

After the tree and its repair, route-3 holds 662,123 um2 of standard cells
(taps left out), 38% more than the 481,049 um2 of synth-7: the scan flops,
the placement's buffering and sizing, the repair and the 930 hold buffers.
By band of the floorplan (cell area by the row each cell stands in):

=========================  ============  ==========  =============
band                       cells (um2)   free (um2)  local density
=========================  ============  ==========  =============
channel A                  424,899       585,600     73%
channel B                  65,067        82,600      79%
row 3 (west strip, gaps)   71,256        105,500     68%
channel C                  45,256        57,800      78%
corridors of rows 1 and 2  49,490        144,000     34%
north margin               6,155         30,000      21%
=========================  ============  ==========  =============

Every channel stands near or above 70%, while the corridors beside the state
macros, capped at 40% for the macros' pins, hold a third of their area. The overflow cannot be
removed by router settings: the next floorplan has to give the channels more
area or the design less, for instance by moving logic into the corridors or
by cutting the growth from synthesis to the tree.

route-4: the frozen RTL through the tree
----------------------------------------

Run route-4 took the netlist of synth-8 (the frozen RTL) through the same
flow at the frozen outline to global routing, at 4 threads beside route-3's
detailed route. Its global route overflows as much as route-3's, 22,733 of
it on met2 (``route-4/global-route.txt``).

=================================  ==========  ==========
figure                             route-3     route-4
=================================  ==========  ==========
placed WNS (ns), ideal clocks      -4.30       -4.31
placed TNS (ns)                    -750        -387
WNS after tree and repair (ns)     -2.61       -4.92
TNS after tree and repair (ns)     -595        -376
hold after repair (ns)             -0.141      -0.048
hold buffers                       930         1,479
overflow after the tree            58,637      58,240
=================================  ==========  ==========

The RTL changes halved the failing total, but the worst path after the
repair is now the derotator's third rotation stage (``route-4/worst-path.txt``):
from ``turn2`` to ``x3`` through 40 cells, 15.2 ns of logic, with slews of
up to 1.4 ns on single-strength gates that drive long wires. The same stage
was not among the worst in route-3, whose placement put it elsewhere, and
before placement it had 1.2 to 1.5 ns to spare. It is the first case for an
RTL change after the freeze.

The frozen RTL was then routed from route-4's global route with the same
single detailed-routing pass as route-3 (``DETAILED_ROUTE_END_ITERATION`` = 0
on the command line, 10 threads), taken on to the final database and the GDS.
Pin access took 6 minutes and the pass 31, and it left 218,282 violations,
as many as route-3's (``route-4/detailed-route.txt``)::

  Metal Spacing        3      0   9747      0   4563      0  10111      0   5000
  Short                4     44  48836   1080  41484   3096  53827   1920  20443

This database is the one that the first single sign-off run judged
(``signoff.rst``).

route-5: placement without the placer's buffering
-------------------------------------------------

Cell area after route-4's tree, by kind (instance name prefixes in
``4_cts.odb``): 220,578 um2 of scan flops, 311,082 of synthesized logic,
63,934 of buffers named ``place``, 40,350 of clock-tree cells and 14,819
of hold buffers. The ``place`` buffers, 11,368 of them, come from the
timing-driven passes of global placement, which buffer every net to weight
the critical ones and keep the result. The placer's own lines
(``route-5/global-place.txt``)::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 65387.148 um^2 (+11.23%)
  [INFO GPL-0110] Timing-driven: new target density: 0.8670833

The kept buffers added 11.6% of cell area in global placement, and the
placer packed to 0.87 in place of the 0.68 asked for. Run route-5 took the
same netlist (synth-8) and flow with ``GPL_KEEP_OVERFLOW`` = 0, so that the
passes weight the nets from a virtual repair and undo it, and the resizer
after placement buffers for slew and capacitance alone (1,520 buffers).
Placement, the tree and global routing ran at 4 threads, beside route-4's
detailed route and sign-off.

=================================  ==============  ==============
figure                             route-4         route-5
=================================  ==============  ==============
area after global place (um2)      649,621         582,099
placed WNS (ns), ideal clocks      -4.31           -8.94
placed TNS (ns)                    -387            -1,531
WNS after tree and repair (ns)     -4.92           -2.62
TNS after tree and repair (ns)     -376            -679
hold after repair (ns)             -0.048          -0.372
hold buffers                       1,479           1,290
cell area after the tree (um2)     657,413         624,045
channel A local density            72%             68%
overflow after the tree            58,240          47,194
met1 / met2 usage                  86.7 / 95.0%    83.0 / 91.7%
=================================  ==============  ==============

Without the placer's buffers the placed slack is twice as bad, but the
tree stage's repair, which buffers only the failing paths, ends 2.3 ns
better in the worst path and with 5% less area, and the overflow falls by
19% (``route-5/global-route.txt``). The total negative slack after repair
is worse, since the repair works on the worst 20% of the failing endpoints
(``TNS_END_PERCENT``). The hold figure is one endpoint, the scan input of
``u_pilot_corr.prev_sign_q``, which the repair left at -0.372 ns
(``route-5/tree-repaired.txt``). The setting is kept.

One detailed-routing pass at 10 threads took 37 minutes after 5 minutes of
pin access and left 158,745 violations, 27% fewer than route-4's 218,282
(``route-5/detailed-route.txt``)::

  Metal Spacing        1      0   8594      0   3404      0   8382      0   4342
  Short                4     41  35438    494  24925   2477  39125   1330  14847

Where the global route overflows (``route-5/congestion-bands.txt``, the
first 20,000 congested gcells of the report, and ``route-5/congestion.png``):
17,765 of them, with 23,333 of the 27,359 overflow listed, lie over a
macro, where a gcell has no capacity in the congested direction, and only
2,235 in the channels and corridors. Over row 2 the overflow is spread
evenly across each macro's width, as far from its edges as from its centre,
in both directions. Yet only 232 nets span row 2 from channel A to the bands
south of it, and 56 span row 3. The nets over the macros are short
detours: for instance ``net27011``, from a buffer in the corridor between
``u_state3`` and ``u_state4`` at y = 579 um to ``u_derotator.u_rotator.turn1[2]``
in channel B at x = 1,185 um, is routed straight over ``u_state4``, since
channel B, 51 um high, has no horizontal track left. Channels B and C
(51 and 36 um) hold 75% and 76% of their area in cells and spill their
horizontal wiring over the macro rows beside them, and the units whose
cells lie in the corridors and the west strip connect across the macros
too.

The unit registers of both runs spread over most of the die: 80% of the
derotator's registers lie between x = 31 and 1,181 um, and those of the
interpolator, the timing accumulator and the burst-buffer control reach
from channel C to channel A through the corridors of rows 2 and 3. The
worst path of route-4's sign-off joins two of those registers 300 to 450 um
apart. The next floorplan therefore has to give the thin channels height
for their horizontal wiring, keep each unit's cells in one channel, and
leave the corridors to the macros' own registers. Since the outline is
fixed, that takes the area from channel A or from the design, and is an
architecture change for review.

route-6: wider corridors with more logic in them
------------------------------------------------

Route-3's cell area by band showed the corridors of rows 1 and 2 at 34%
of their area while every channel stood near or above 70%, and the
routing notes of the kit advise 60 um between SRAMs. Run route-6 took the
frozen netlist and flow of route-5 with two changes: the state macros 60 um
apart (the east margin of rows 1 and 2 shrinks from 60.7 to 20.7 um), and
the density cap of every corridor and margin raised from 40% to 60%. It ran
at 6 threads to global routing, beside a rebuild of route-5 from the same
commit at 4 threads. The rebuild reproduced route-5's figures at every
stage: placed slack -8.939 ns, 1,520 buffers from the resizer, -2.620 ns
after the tree and an overflow of 47,194.

=================================  ==============  ==============
figure                             route-5         route-6
=================================  ==============  ==============
free area for the placer (um2)     750,858         787,465
placed WNS (ns), ideal clocks      -8.94           -8.25
placed TNS (ns)                    -1,531          -2,131
WNS after tree and repair (ns)     -2.62           -2.62
TNS after tree and repair (ns)     -679            -951
hold after repair (ns)             -0.372          -0.138
hold buffers                       1,290           1,458
cell area after the tree (um2)     624,045         627,857
overflow after the tree            47,194          62,455
met1 / met2 usage                  83.0 / 91.7%    87.0 / 98.0%
=================================  ==============  ==============

The overflow rose by a third (``route-6/global-route.txt``). Over row 1 it
nearly doubled, from 4,222 to 8,194 in the gcells over the macros, while
channel A's own gcells fell from 673 to 478 (``route-6/congestion.png``).
The logic that the higher cap let into the corridors connects to channel A
and to the north margin across the macros beside it, and the horizontal
part of those nets has no track over a macro. The corridors therefore stay
at the 40% cap and 40 um apart, and the run was not routed further.

Route-6 is the third layout of the frozen RTL that misses routing closure,
after route-4 and route-5, and the fourth since route-3. Routes 3 to 6 moved the overflow between 47,194 and 62,455 by changes to
the placement and the floorplan, while the cell area after the tree stays
at 62% of the core area beside the macros. Three quarters of that area
belongs to units that exchange words every cycle with the state macros and
with each other (context engine, interpolator, derotator, pilot
correlator, output stage, 437,000 um2 of 499,000 when each unit is mapped
on its own, ``synth-8-units.txt``), and channel A, with 596,000 um2,
cannot hold them after the 29% growth from synthesis to the tree. What is
left for closure is a smaller design, which is an RTL change with its own
review, not a floorplan setting.

repair-1: slew, capacitance and hold on the routed wires
--------------------------------------------------------

Route-5's sign-off left 2,562 pins over the slew limit at ss and its hold
misses on the state wrappers' scan hops, because no repair had seen the
routed wires. Run repair-1 tried a repair stage on the first detailed
route of the rebuilt route-5, at 12 threads. It extracted the routed wires
with the kit's rules, ran the resizer's design repair and hold repair
against them, put a delay cell in front of any hold miss that the repair
gave up on, legalized with every unchanged cell locked, took the wires off
every net whose pins had changed or moved, and routed those again with one
incremental global route and one detailed-routing pass. Its first try
stopped when the router read its own wires back::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1569.52, 1662.35) end=(1572.74, 1662.26), layer met3 on net _060833_

The net ties the idle chip select of ``u_state2``, and the wire ends on an
extended point at the macro's edge. The second try also took the wires off
the 1,207 nets with such a point (767 of them on macro pins, the rest mostly
clock leaves), 3,203 nets in all (``repair-1/route-repair.txt``):

=====================================  ============  ============
figure (OpenROAD's extraction, ss)     routed        repaired
=====================================  ============  ============
worst setup slack (ns)                 -5.645        -4.755
total negative slack (ns)              -1,712        -294
worst hold slack (ns)                  -0.647        -0.868
pins over the slew limit               2,087         181
pins over the capacitance limit        460           71
detailed-routing violations            158,745       794,045
met1 wire length (um)                  998,615       702,542
=====================================  ============  ============

The resizer resized 451 cells and added 27 buffers and 272 hold buffers,
but the router's pass over the repaired layout ended with five times the
violations, 42,607 of them met1 minimum area, a kind that the first pass
did not leave, and with 30% less met1 wire. The lost wire and the new
kind point to the router not restoring the first pass's wiring when it
read it back, which was not traced further. A repair on routed wires
therefore waits for a detailed route that is clean or close to it. The stage was
not kept in the flow, and the final database of the rebuild is that of the
first detailed route, as in route-5.

route-7: the smaller netlist in the revised bands
-------------------------------------------------

Run route-7 is the first layout after the freeze: the RTL of synth-9 (six
changes that keep every output bit, 448,129 um2 against 483,086), the band
caps of place-10, and the designed clk_core tree of tree-2. It ran as
``make NUM_CORES=4 global-route`` in 86 minutes. Synthesis, floorplan and
placement ran at commit "Merge the band caps of the revised floorplan rule
and the floorplan check by band", and the tree stage with the tree hooks of
commit "Merge the designed clk_core tree", which change no file that
placement reads. The outline is the frozen one, at a starting utilization
of 44.37% against 47.83% at the freeze.

=================================  ==============  ==============
figure                             route-5         route-7
=================================  ==============  ==============
synthesized area (um2)             483,086         448,129
placed WNS, ideal clocks (ns)      -8.94           -5.32
placed TNS (ns)                    -1,531          -1,248
WNS after tree and repair (ns)     -2.62           -2.59
TNS after tree and repair (ns)     -679            -585
hold after repair (ns)             -0.372          +0.038
hold buffers                       1,290           476
cell area after the tree (um2)     624,045         566,869
growth from synthesis              29.2%           26.5%
overflow after the tree            47,194          27,743
met1 / met2 usage                  83.0 / 91.7%    77.1 / 85.5%
=================================  ==============  ==============

The tree stage's repair ends as follows (``4_1_cts.log``)::

    final |       2 |    1408 |      484 |     51 |   302 |    +0.4% |   -2.291 |     -398.5 |     -541.3 |    572 | u_farrow.u_channel_q.quadratic\[16\]_reg/D
    final |       0 |     476 |            0 |    +0.2% |   0.050 |   0.000 | u_state0.data0[11]_reg/SCD

The overflow fell by 41%, and the spill over the macros fell from 23,333
to 19,507 in the first 20,000 congested gcells (``route-7/global-route.txt``,
map in ``route-7/congestion.png``). Channel B now holds only 14% and its
overflow fell from 1,665 to 402. Channel A, however, is packed: after the
tree it stands at 77.6% against the cap of 72%, and its own gcells now
overflow by 3,502 against 673 in route-5 (``route-7/bands.txt``). The floorplan
check fails on four counts: channel A at 77.6%, the west strip at 61.1%
against 60%, 46,178 um2 (10.4%) of channel A's units outside it, and
26,241 um2 of other units' cells in the margins, most of them the output
stage and the input stage at the east and west ends of the macro rows.
Channels B and C together pass at 25.9%.

Channel A holds 463,087 um2 after the tree, of which 145,020 um2 are flops
and 18,906 um2 tree buffers. At its cap it holds 429,700 um2, so about
33,000 um2 must still leave it, on top of the 46,178 um2 of its units that
sit outside. That agrees with the physical plan's budget for the channel-A
units, which the six RTL changes have not reached. The run was not routed
further, since detailed routing starts only from a global route without
overflow.
