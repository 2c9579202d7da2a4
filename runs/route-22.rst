Route-22: the repaired RTL routed and signed off
================================================

Route-22 is the committed flow on the RTL of commit b3da7b7, the five
repairs of the function without the duplicate ``in_flight[2]``. Its stages
up to the global route ran at four threads and are recorded in
``route-21.rst``: placed setup -9.64 ns, -1.38 ns after the tree, and a
global routing overflow of 6,315 with setup at -3.13 ns after the repair
there. ``make gds`` then continued from the saved global route, whose flow
inputs had not changed, and ran detailed routing at fourteen threads with
the flow's twenty passes.

Detailed route
--------------

The router's count after each pass (``Number of violations``) and the
pass's own time from its log (``elapsed time`` at 100%, lines in
``route-22/detailed-route.txt``):

==========  ==========  ==========  ==========  ==========
pass        route-19    route-21    route-22    minutes
==========  ==========  ==========  ==========  ==========
0           46,222      63,291      66,244      16.8
1           28,375      43,460      44,791      15.0
2           --          40,983      44,001      15.0
3           11,829      25,553      25,849      25.7
4           --          17,936      17,631      24.2
5           3,878       --          13,407      18.9
6           --          --          11,418      14.7
7           2,279       --          9,784       13.1
8           --          --          8,349       21.8
9           1,595       --          7,068       36.5
10          937         --          4,921       57.7
==========  ==========  ==========  ==========  ==========

Route-22 follows route-21 within 5% through pass 4, and both fall behind
route-19, whose global route overflowed by 2,454, by more passes the
further they go. Route-22 reached route-19's count after pass 3 only in
pass 6, and route-19's count after pass 5 not even in pass 10. Route-19's
twenty passes took 209 minutes, against 202 for route-22's first ten and
260 for its first eleven.

The passes grow longer as the count falls. Pass 0 kept twelve of the
fourteen threads busy on average (3 hours 24 minutes of processor time in
17 minutes), and pass 10 fewer than four (3 hours 42 minutes in 58), so
most of pass 10 waited on a few clips. After it the router
listed 3,292 shorts (2,085 on met1, 733 on met2, 391 on met3, 83 on met4)
and 1,625 spacing faults::

  [INFO DRT-0199]   Number of violations = 4921.
  Viol/Layer        mcon   met1   met2   met3   met4
  Cut Spacing          3      0      0      0      0
  Metal Spacing        0   1112    286    136     91
  Min Hole             0      1      0      0      0
  Short                0   2085    733    391     83
  [INFO DRT-0267] cpu time = 03:42:02, elapsed time = 00:57:41, memory = 4531.15 (MB), peak = 7543.36 (MB)

Passes 1 and 2 shared the machine for about 25 minutes with the project's
RTL checks below. The run was stopped in pass 11. At the pace of passes 9
and 10 the remaining nine would have taken six hours or more, nine to ten
hours for the twenty, so no final database, GDS or sign-off of route-22
exists.

Decision
--------

The flow now stops after ten passes (``DETAILED_ROUTE_END_ITERATION`` in
``flow/config.mk``), which took 202 minutes here. The plan sends a layout
into detailed routing only with no overflow, and the passes after ten cost
about an hour each on this global route. At a fixed thread count the
router has repeated its counts exactly (route-16 and route-17, route-19 and
release-7), so a build of the same inputs at fourteen threads should end
at 7,068 violations. Its final database, sign-off and the ECO scripts on
it follow from that build, and the routing, DRC and LVS misses go into the
pending rows with their figures.

Ten-pass build
--------------

``make gds`` then continued from the same saved global route with the
flow's ten passes at fourteen threads. The router repeated the first run's
count after every pass and ended at 7,068 violations after 190 minutes
(``route-22/detailed-route-ten.txt``). Filling, extraction, the final
report and the GDS took another 15 minutes.

Sign-off
--------

``signoff run signoff/ptrk.toml -D variant=base -j 4 --record`` on the
final database took 43 minutes. Besides the checks that the pending rows
cover, two failed:

- ``crossings``: in shift mode 1,954 crossings from ``rst_core_n`` and
  ``rst_fabric_n`` had no entry. ``scan_mode`` selects each reset
  synchronizer's bypass in that mode, so the reset ports reach every flop
  of their domain directly. The configuration now lists them as scheme
  ``other`` for shift mode, which the command takes on its reason alone,
  and the specification states that both resets are held high while the
  chains shift. ``--only crossings`` then passed.
- ``record``: the run wrote its figures to ``runs/signoff.csv``, so the
  three pending rows that held the endpoint and exception counts of the
  new shift constraints (42,543 timed, 19,634 excepted, 10 exceptions)
  had nothing left to cover and were removed.

``rtl`` passed on the final netlist, with 237 of 23,159 compare points
resting on random cycles, so the error that run eco-7 met on route-22's
global placement does not recur. ``equiv``, ``gatesim``, the bench,
coverage (97.6% of lines, 96.4% of branches) and mutants (27 of 30, 19 of
20 in control logic) passed as well.

With the crossing entry and pending rows that give route-22's figures, a
second whole run gave ``SIGNOFF OPEN`` in 52 minutes: 23 checks passed
and seven stayed open, routing, antenna, drc, lvs, slack, clocks and
electrical (``route-22/signoff-base.txt``)::

  SIGNOFF OPEN ptrk-base (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

=============================  =====================  =====================
figure                         route-19               route-22
=============================  =====================  =====================
setup at ss (func)             -2.59 ns, 791 ends     -3.37 ns, 1,079 ends
setup at tt                    met                    +0.09 ns
hold at ss, tt, ff             -0.29, -0.16, -0.11    -0.17, -0.11, -0.08
router checker markers         191                    6,838
DRC (KLayout deck)             333                    2,303
LVS shorts                     13                     228
wires on macros' inner met1    44                     3,477
antenna nets                   579                    617
slew, capacitance pins at ss   751, 169               954, 233
port-register skew at ss       0.638 ns               0.643 ns
clock slew at tt               179 ps                 177 ps
cell area                      532,872 um2            570,032 um2
power, workload run            105.8 mW               106.6 mW
static IR drop                 0.20%                  0.18%
=============================  =====================  =====================

The worst setup path runs inside the derotator, from
``u_rotator.out_tag[1]_reg`` to ``pilot_next_reg``, and the worst hold at
ss from the burst buffers' read address into ``u_buf1``'s ``addr1``. Shift
mode meets setup, ``scan_en``'s worst path by +7.47 ns on its 40 ns bound,
which includes the 10 ns outside the block, so sign-off has now timed the
enable's tree on a routed database. Of the 6,838 routing markers, 5,777 lie in channel A (y
= 900 to 1,300 um) and 2,707 at x = 1,000 to 1,200 um, where route-21's
congestion map showed ``u_context``'s own wiring. The shorts and the wires
on the macros' inner met1 that LVS reports come from the same unfinished
routing.

The project's checks on the final database (``route-22/own-checks.txt``):
the scan flush passes all nine chains, and the reset simulation, the
context-switch probe (23 cycles at worst), the correction margin, the
expiry scan's window and the range check pass. The floorplan check misses
four bands, channel A at 79.7% against its 72% cap after the tree
(route-19 74.7%). The clock-tree script finds ``u_buf1``'s two clock pins
0.48 and 0.45 ns from their wrapper's registers at ss against 0.3 ns,
and every macro clock pin within 0.18 ns at ff.

``make eco-db VARIANT=eco1`` on the final database placed ECO 1's 183
cells with none of the base's moved. Three reset pins of existing flops
beside them had no access point, so the script took their wires off and
started the router again each time. One first pass ended at 44,947
violations before the third restart, and the run was stopped there,
since the current RTL had moved on to route-23.

Not run on route-22: the rest of ECO 1, ECO 2, their sign-off, and the
views.
