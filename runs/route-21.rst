route-21: the repaired RTL laid out
===================================

Route-21 is the first layout of the RTL with the five repairs of the
function and the scan-enable constraints (synth-11, scan-1). ``make gds``
built it from the committed flow on a fresh build folder, the stages up to
the global route at four threads and detailed routing at fourteen, with
the floorplan, tree and twenty detailed-routing passes of route-19. The
flow inputs are those of commit 127cdfb and have not changed since.

Placement and global route
--------------------------

The repairs add 1,478 cells to the last synthesis of route-19's RTL on
this machine, most of them in ``u_context`` (148,173 um2 synthesized),
which channel A holds. Placement, the tree and the global route all came
out worse than route-19:

======================================================  ======================  ======================
figure                                                  route-19                route-21
======================================================  ======================  ======================
synthesized cells and area                              61,552, 429,382 um2     67,537, 473,435 um2
placed setup at ss, before the tree                     -7.70 ns                -8.96 ns, -1,664 ns
setup at ss after the tree, WNS and TNS                 -0.97 ns, -60 ns        -1.63 ns, -596 ns
hold after the tree                                     +0.04 ns                +0.03 ns
global routing overflow                                 2,454                   5,776
overflow on met1, met2, met3, met4                      530, 865, 805, 254      1,341, 1,975, 1,688, 772
listed overflow in channel A                            1,497                   2,859
buffers and larger cells of the repair at global route  138 and 197             145 and 221
setup at ss after that repair                           -2.61 ns                -3.74 ns, -1,832 ns
hold at ss after that repair                            -0.16 ns                -0.05 ns
cells at the global route, taps in                      549,115 um2             577,461 um2
======================================================  ======================  ======================

The listed overflow comes from ``scripts/congestion_map.py`` over the final
congestion report. Of route-21's 5,647 listed, 2,859 lie in channel A's
open routing cells and 307 in its blocked ones, 1,446 in row 2 (1,387 of
them in routing cells over the macros) and 696 in row 1. The map
(``route-21/congestion.png``) shows the same stretch of channel A at x =
700 to 1,200 um as route-19, denser and wider, and overflow over the
mirrored state row, the corridor between ``u_state0`` and ``u_state1`` and the west
margin.

Where the overflow comes from
-----------------------------

The nets in the overflowing routing cells were taken from the congestion
report and the global route's guides (``route.guide``) and traced through
repeaters to the registers, clock gates and macros at their ends, as in
route-19. A gate without a name took the unit of its nearest named
neighbour in the netlist, so the shares are approximate.

Channel A's overflow is still ``u_context``'s own wiring. Its horizontal
part rose from 892 to 1,944 and its vertical part from 605 to 915, and
x = 700 to 1,200 um holds 1,630 of the horizontal (route-19: 832). The
cells there stand at 76 to 79% in every 100 um column, against 74 to 78%,
so the repaired ``u_context`` takes more wire for each um2 of its cells,
not more cells. Nets with no pin in that stretch carry 1.5% of its
horizontal guide.

==============================================  ==========  ==========
nets in channel A's overflowing horizontal      route-19    route-21
cells, by the units at their ends
==============================================  ==========  ==========
``u_context`` internal, engine and multiplier   23.0%       25.8%
``u_context`` internal, registers and control   17.1%       26.0%
``u_context`` to the state macros               11.3%       7.7%
``u_context`` to the accumulators, correlator   11.1%       9.2%
and input stage
configuration registers to ``u_context``        9.0%        6.1%
clock tree                                      6.8%        7.0%
``u_pilot_corr`` internal                       6.7%        3.4%
==============================================  ==========  ==========

Logic of the repairs is at an end of 24% of channel A's overflow: the two
restore banks with the theta and f banks (15.4%), bits 14 to 21 of the
covariance entries 11 and 12 (8.5%), the background reciprocals (5.7%) and
the psi and rate queue (2.0%). These registers sit at x = 900 to 1,260 um,
where the overflow grew most.

Of the overflow in blocked routing cells over the macros, 1,846 lies on 71
nets whose guides cross a macro. Most of it comes from placement, not from
the repaired logic:

- The derotator's output registers and last rotator stage were placed in
  channel C and the gap between the burst buffers (21 of its 37 output and
  turn registers), so twelve nets run from a repeater in that gap at
  x = 869 um across ``u_state4`` to the correlator at the bottom of channel
  A (485 routing cells). The derotator's RTL has not changed since
  route-19.
- ``u_state0``'s data registers, restore selects and some of the queue's
  registers were placed up the corridor between ``u_state0`` and
  ``u_state1``, and their nets to the restore banks cross ``u_state1``
  (374 routing cells).
- The west margin beside ``u_state3`` holds part of the input delay line
  and of the beam table, and the traffic between the west column and
  channel A crosses the macro's corner (460 routing cells).
- Two nets of the restore's 22-bit covariance decode run 450 to 740 um
  along the bottom of channel A over the top of ``u_state4``.

The global route overflows, so detailed routing again starts against the
plan's rule, to give the repaired RTL its first routed figures.

Detailed route
--------------

Detailed routing at fourteen threads converged more slowly than route-19's.
The router's count after each pass (``Number of violations``):

==========  ==========  ==========
pass        route-19    route-21
==========  ==========  ==========
0           46,222      63,291
1           28,375      43,460
2           --          40,983
3           11,829      25,553
4           --          17,936
==========  ==========  ==========

The first three passes took 16 to 17 minutes each, and passes 3 and 4 took
39 and 30 while other jobs shared the machine, so twenty passes would have
taken four hours or more. The run was stopped in pass 5, because the
``rtl`` check on this placement had failed on the RTL itself (run eco-7):
``in_flight[2]`` of ``u_context`` duplicated ``strobe_accept``, and the
netlist passed ``rtl`` only against RTL without the duplicate. The RTL now
takes cycle 2 of a switch from ``strobe_accept``. Its synthesis gives 67,606
cells and 473,354 um2 in the unit report, against 67,597 and 473,432 for
route-21's, and a different netlist, so route-21 is not routed further and
the next layout starts from the new netlist.

Not run on route-21: the rest of detailed routing, the final report, the
GDS, sign-off and the own checks on a final database.

Route-22
--------

Route-22 is ``make global-route`` on HEAD's RTL, without ``in_flight[2]``,
with the same flow and four threads. It came out close to route-21 and no
better:

======================================================  ======================  ======================
figure                                                  route-21                route-22
======================================================  ======================  ======================
placed setup at ss, before the tree                     -8.96 ns, -1,664 ns     -9.64 ns, -1,482 ns
setup at ss after the tree, WNS and TNS                 -1.63 ns, -596 ns       -1.38 ns, -172 ns
hold after the tree                                     +0.03 ns                +0.05 ns
global routing overflow                                 5,776                   6,315
overflow on met1, met2, met3, met4                      1,341, 1,975, 1,688,    1,524, 2,071, 1,871,
                                                        772                     849
listed overflow in channel A                            2,859                   2,937
listed overflow over row 1, over row 2                  696, 1,446              1,246, 1,367
buffers and larger cells of the repair at global route  145 and 221             155 and 236
setup at ss after that repair                           -3.74 ns, -1,832 ns     -3.13 ns, -1,293 ns
hold at ss after that repair                            -0.05 ns                -0.09 ns
======================================================  ======================  ======================

Its congestion map is ``route-21/congestion-route-22.png``, and its
detailed route is recorded in ``route-22.rst``. No attribution by net was
made for route-22. Its map shows the same crowded stretch of channel A,
the same crossings of row 2 and more wires over row 1 than route-21's.
