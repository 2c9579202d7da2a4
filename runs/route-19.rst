route-19: the expiry scan on port 0
===================================

Route-17's global route overflows by 5,882, and its detailed route leaves
most of its violations over ``u_state4`` and ``u_state5``. The global route
of the same commit, rebuilt from a clean checkout in run release-6, lists
5,659 of that overflow by routing cell in its congestion report. Of it, 1,527
lies inside ``u_state4`` and 1,054 inside ``u_state5``, in routing cells
whose capacity is zero, so these are wires that the router could not take
round the macros. The nets in those cells were counted from the report and
the tree database (``5_1_grt.odb``):

::

  s4-in  1518 cells  state_rdata1[144] 59  state_rdata1[146] 58  state_rdata1[136] 58 ...
  s5-in  1054 overflow  state_rdata1[160] 56  state_rdata1[162] 54  state_rdata1[169] 53 ...

``state_rdata1[159:128]`` and ``state_rdata1[191:160]`` are the expiry
scan's flag and time words, read through port 1, whose read-data pins face
channel B on the south edge of the mirrored row. The scan sits in channel A,
so all 64 wires crossed the macros. They appear in the cells that carry 743
of the overflow inside ``u_state4`` and 198 inside ``u_state5``, and the rest
there is mostly the burst buffers' read data and their repeaters, which the
router pushed over the macros because the corridors beside them were full.

Change
------

The scan now reads through port 0 in cycles that no strobe read or
write-back takes, whose read data reach channel A already for the restore,
and holds the flag word for its write (PTRK specification, Expiry scan).
Port 1 of all six state macros is unused, and the wrapper ties its clock,
select and address. The wrappers lose their port-1 registers and clock
gate, the scan gains 32 flops for the held flag word, and synthesis gives
429,382 um2 against 429,782. The tree has 10 macro clock pins instead of 16.
The change was reviewed against the requirements and the changed plan
(Design review, Review of the expiry scan on port 0). On the changed RTL the
bench, coverage (97.4% of lines, 96.3% of branches) and mutants (27 of 30 and
19 of 20 caught) pass, the ECO benches pass, the context-switch probe gives
23 cycles, and the reset simulation and range check pass.

Run route-19 built the changed RTL with the committed flow up to the global
route (``make FLOW_DIR=build/r19 NUM_CORES=4 global-route``, 52 minutes),
then routed it at fourteen threads (``make FLOW_DIR=build/r19 NUM_CORES=14
gds``). Global placement with its timing-driven passes ran at four threads
here and runs at fourteen in a clean build, so a clean build may place a
few cells differently.

Run release-6, ``make -k -j 4 signoff`` on a clean clone of commit "Route-17
record: route-18's settings stated exactly" (3ff02c3) with twenty
detailed-routing passes, rebuilt route-17 through the global route in 38
minutes with route-17's overflow, and its router counts equal route-17's
through pass 5 (51,880 to 6,630). It was stopped in its sixth
detailed-routing pass, 77 minutes into detailed routing, so that route-19 could
take the fourteen threads, and no clean build with twenty passes has yet
reached sign-off.

Global route
------------

The route-17 column is release-6's rebuild of its commit, and the slack
after the repair comes from the global route's parasitics.

======================================================  ======================  ==================
figure                                                  route-17                route-19
======================================================  ======================  ==================
placed setup at ss, before the tree                     -6.90 ns                -7.70 ns
setup at ss after the tree, WNS and TNS                 -1.03 ns, -215 ns       -0.97 ns, -60 ns
global routing overflow                                 5,882                   2,454
overflow on met1, met2, met3, met4                      1,256, 3,076, 931, 619  530, 865, 805, 254
listed overflow inside ``u_state4``                     1,527                   189
listed overflow inside ``u_state5``                     1,054                   0
listed overflow in channel A                            1,473                   1,497
buffers and larger cells of the repair at global route  185 and 259             138 and 197
setup at ss after that repair                           -3.22 ns                -2.61 ns
hold at ss after that repair                            -0.07 ns                -0.16 ns
channel A after the tree                                73.7%                   74.5%
channel A's units outside channel A                     43,365 um2              37,990 um2
other units' cells in the margins                       25,995 um2              19,793 um2
cells at the global route, taps in                      554,255 um2             549,115 um2
======================================================  ======================  ==================

The overflow fell by 58%, and by 2,392 over the two macros. The congestion
maps (``route-19/congestion.png``, and ``route-19/congestion-route-17.png``
for release-6's rebuild of route-17, both from ``scripts/congestion_map.py``)
show the blocked cells over row 2 gone but for one column over ``u_state4``
at x = 750 um. That column holds four nets from repeaters that the placement
repair put in the gap between the two buffers at x = 869 um, which run
straight north to the output stage. What is left is channel A's own
overflow, 1,497 in its routing cells, where the band stands at 74.5%
against its cap of 72%. The global route still overflows, so detailed
routing starts against the plan's rule, as in routes 10 to 17, to measure
what the change gives the detailed route and sign-off.

Channel A rose by 4,280 um2 because cells that had sat in the margins and
corridors came back into it. The placed setup before the tree is worse
(-7.70 against -6.90 ns), but after the tree and after the repair at
global route it is better than route-17's.

Detailed route
--------------

The router's count fell faster than route-17's from the first pass on, and
ended at 193 violations after the twentieth, against route-17's 1,871. The
detailed route took 209 minutes at fourteen threads (``Elapsed time:
3:29:03``), against 108 minutes for route-18's first eleven passes and 169 for
route-17's last ten at eight threads. Pass 17 of the router's own schedule
threw the count back up, as in route-17:

==========  ==========  ==========
pass        route-17    route-19
==========  ==========  ==========
0           51,880      46,222
1           30,894      28,375
3           14,535      11,829
5           6,630       3,878
7           4,567       2,279
9           3,603       1,595
10          2,735       937
12          2,219       481
14          2,032       308
16          1,845       265
17          2,989       521
18          2,010       269
19          1,871       193
==========  ==========  ==========

Sign-off
--------

The run reached the GDS about three and a half hours after its detailed
route started. ``signoff run signoff/ptrk.toml -D variant=base -j 4 --record`` then
judged it (22 minutes), with ``build/flow`` pointing at this run, and came to
SIGNOFF OPEN with 22 passed and the same seven classes open as route-17,
``record`` being written rather than compared. The figures went into
``runs/signoff.csv``.

================================  ===============  ===============
figure (sign-off's)               route-17         route-19
================================  ===============  ===============
routing checker markers           1,970            191
shorts among them                 129              35
DRC violations                    1,622            333
LVS shorts                        8                13
LVS faults at the macros' edges   10,339           44
antenna nets                      684              579
setup WNS at ss (ns)              -3.539           -2.591
setup endpoints missing at ss     976              791
setup TNS at ss (ns)              -1,102           -692
setup WNS at tt (ns)              -0.516           met
hold WNS at ss, tt, ff (ns)       -0.251, -0.165,  -0.294, -0.155,
                                  -0.086           -0.111
port-register skew (ns)           0.548            0.638
clock slew at tt (ps)             170              179
slew and capacitance pins at ss   819 and 200      751 and 169
cell area (um2)                   538,012          532,872
power, workload run (mW)          116.4            105.8
static IR drop                    0.22%            0.20%
================================  ===============  ===============

Routing, DRC and LVS fell by an order of magnitude. Of the 191 markers,
82 lie over ``u_state4`` at x = 700 to 800 um, where the four repeated
nets cross the macro on met3 and met4 and touch its inner met1 (the 44 LVS
faults, all at x = 748.65 um), 69 in channel A at x = 1,000 to 1,200 um and
34 in channel A near the west edge. The LVS shorts include VDD with VSS at
``_052986_`` near the west edge of channel A. The worst setup path is now
the strobe's beam from ``smp_valid`` into the address register beside
``u_state5`` (-2.59 ns), an input path whose budget the integration notes
already showed missing, and the engine's reciprocal path no longer leads.
Hold at ss got worse (-0.294 against -0.251 ns), now on the address
register of ``u_state3`` into the macro's address pin, and port-register
skew rose from 0.548 to 0.638 ns, led by ``u_output.dec_valid_reg``. The
six state macros' clock pins are now within 0.17 ns of their wrappers'
registers at ss, and the clock-tree script fails only on the burst
buffers' four pins (0.47 to 0.53 ns). The excerpts are in ``route-19/``.

The own checks on the final database and the RTL gave: scan flush passed
on all nine chains (4,325 shift cycles), the reset simulation, the
context-switch probe (23 cycles), the correction margin over the eleven
bench runs and the range check passed, the floorplan check missed the same
three bands (channel A at 74.7%), and the clock-tree script failed on 4 of
10 macro clock pins. Route-19 is the best routed database. ECO 1 and ECO 2
ran on it in run eco-6, and run release-7 rebuilt it from a clean
checkout.

Channel A's overflow
--------------------

Channel A's cells stand at 74 to 78% in every 100 um column of the band
(``5_1_grt.odb``), yet 832 of its 892 horizontal overflow lie at x = 700 to
1,200 um, and no routing cell there overflows by more than 3. The nets in
those cells were counted from the congestion report, their horizontal
demand from the global route's met1 and met3 guides (``route.guide``), and
each net was traced through repeaters to the registers, clock gates and
macros at its ends, whose names give the unit. A cell without such a name
took the unit of its nearest named neighbour in the netlist.

==============================================  ========  ==============
nets in channel A's overflowing horizontal      nets      share of the
cells, by the units at their ends                         overflow
==============================================  ========  ==============
``u_context`` internal, engine and multiplier   1,019     23.0%
``u_context`` internal, registers and control   732       17.1%
``u_context`` to the state macros               265       11.3%
``u_context`` to the accumulators, correlator   456       11.1%
and input stage
configuration, handshake and core-side          314       9.0%
registers to ``u_context``
clock tree                                      237       6.8%
``u_pilot_corr`` internal                       548       6.7%
==============================================  ========  ==============

``u_context`` is at one end of about three quarters of this overflow. Its
engine sits at x = 917 to 1,178 um and its multiplier at x = 1,191 to
1,412 um, and the nets that it drives take 2.64 um of horizontal guide per
um2 of its cells, against 1.1 to 1.8 for the interpolator, the output stage
and the correlator. Nets with every end outside the window carry 2.3% of
its horizontal wire, so the overflow is the engine's own wiring, not
traffic passing through. The excess is about one track in each routing
cell of the window, so it would take a cut of roughly 10 to 15% of the
non-clock demand there.

Run route-20 tried the first candidate, a density cap of 66% over x = 700
to 1,200 um of channel A beside 85% on either side (``flow/blockages.tcl``
in a copy, placed and routed globally at one thread). It made every figure
worse, so it is not taken:

==================================  ==============  ==============
figure                              route-19        route-20
==================================  ==============  ==============
placed setup at ss, before the tree -7.70 ns        -9.07 ns
setup at ss after the tree          -0.97 ns        -4.95 ns
global routing overflow             2,454           7,329
listed overflow in channel A        1,497           3,913
listed overflow inside the macros   409             2,422
total wirelength                    3,654,164 um    3,803,093 um
==================================  ==============  ==============

The engine's cells, spread over a wider stretch, took their wiring with
them, and channel A's own overflow rose, vertical above all (2,165 against
605), while more nets crossed ``u_state0``, ``u_state3`` and ``u_state4``.
The next candidate is the parameter select inside the core-side
registers, which would halve the configuration wires to the engine at the
cost of one cycle and a change after the freeze.
