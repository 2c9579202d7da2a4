route-17: twenty detailed-routing passes
========================================

Route-16's router count still fell by 10% to 12% a pass at its end, and
run passes-1 showed that a second detailed route on the routed database
first adds about 2,200 violations. Run route-17 therefore gives the flow's
one detailed route twenty passes instead of ten, on route-16's global route
with its slew and capacitance repair (``make FLOW_DIR=build/r17
NUM_CORES=8 DETAILED_ROUTE_END_ITERATION=19 gds``, from route-16's
``5_1_grt.odb``). It ran at eight threads beside run release-5.

The first ten passes repeat route-16's counts exactly, at eight threads as
at fourteen. The next seven went on falling, then pass 17 of the router's
own schedule threw the count back up:

=====  ==========  ==========
pass   violations  minutes
=====  ==========  ==========
9      3,603       7.3
10     2,735       24.2
11     2,413       17.1
12     2,219       14.2
13     2,118       11.0
14     2,032       8.6
15     1,911       9.0
16     1,845       4.3
17     2,989       4.7
18     2,010       41.3
19     1,871       32.8
=====  ==========  ==========

Pass 19 ended at 1,871 violations, 48% below route-16's 3,603. The passes
after 9 took 169 minutes at eight threads, and the run reached the GDS
(``GDS_RC=0``, 246 minutes in all).

Sign-off
--------

``signoff run signoff/ptrk.toml -D variant=base -j 4`` then judged the
final database from a clone whose flow folder is this run's (17 minutes).
It came to SIGNOFF OPEN with 23 passed and the same seven classes open as
route-16. The routing classes fell, and timing stayed where it was:

================================  ===============  ===============
figure (sign-off's)               route-16         route-17
================================  ===============  ===============
routing checker markers           3,644            1,970
shorts among them                 406              129
DRC violations                    2,511            1,622
LVS shorts                        77               8
LVS faults at the 1 kbyte macros  9,308            10,322
LVS faults at the 2 kbyte macros  25               17
antenna nets                      682              684
setup WNS, ss (ns)                -3.543           -3.539
setup TNS, ss (ns)                -1,100           -1,102
hold WNS, ss / ff (ns)            -0.265 / -0.093  -0.251 / -0.086
port-register skew (ns)           0.554            0.548
clock slew at tt (ps)             169              170
slew / capacitance pins, ss       818 / 202        819 / 200
================================  ===============  ===============

The DRC count by rule went from 1,253 to 660 on m1.2 and from 1,035 to 792
on m2.2. In the router's own report, channel A's met1 violations, 955 of
route-16's 3,603, are gone (23 left). What remains lies over ``u_state4`` and ``u_state5`` (941 and 790 of the
1,871), at their north edge, where the port-0 pins face channel A, at their
south edge and across them on met1 and met2, where the router's shorts name
the macro itself (``inst:u_state4.u_sram``). Those are wires that the
global route put over the macros, since it overflows there. The LVS shorts
that remain join VDD with VSS at ``_052873_`` (an inverter in the first row
above ``u_state4``), as in route-16, in one group with the clock net
``clknet_2_2__leaf_clk_core_root``.

The own checks gave route-16's results: the scan flush passed on all nine
chains, the floorplan check missed the same three bands (channel A at
74.0%), and the clock-tree script failed on the same eight macro clock pins
at ss (0.31 to 0.51 ns) and passed at ff. The excerpts are in
``route-17/``.

The flow now takes twenty passes (``DETAILED_ROUTE_END_ITERATION = 19``).
A clean build has not yet run with it, so route-17 has been rebuilt from
route-16's global route, not from a clean checkout.

Repeat at fourteen threads
--------------------------

A clean build runs the router at the flow's fourteen threads, and route-17
ran at eight. Run route-18 therefore routed the same global route again at
fourteen threads, with the committed settings apart from the last pass
(``make FLOW_DIR=build/r18 NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=11
route``). Its counts equal route-17's pass for pass through pass 10 (51,880
to 3,603 after pass 9, 2,735 after pass 10), which it reached within 108
minutes of its start. It was stopped in pass 11, so the passes after 10
have not been repeated at fourteen threads.
