Route-22: the current RTL in detailed routing
=============================================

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

Not run on route-22: the rest of detailed routing, the final report, the
GDS, sign-off, the ECO scripts on a routed database, the views and the
project's checks on a final database. The project's RTL checks passed on
the same RTL (``route-22/own-checks-rtl.txt``): the four-state reset
simulation, the context-switch probe (23 cycles at worst), the correction
margin over every bench run, the expiry scan's window and the range check
of the narrowed stages.
