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
(``GDS_RC=0``, 246 minutes in all). The sign-off command has not judged
this database, and the own checks have not run on it, so the flow keeps
its ten passes until a sign-off run shows what the lower count gives in
markers, DRC and LVS.
