route-15: repair at global route
================================

The flow skipped the resizer after global routing (``SKIP_INCREMENTAL_REPAIR
= 1``) because it had taken hours while setup missed by several
nanoseconds, so the tree stage's repair was the last before routing. Since
route-9b that repair leaves -1.03 ns with placement parasitics, while the
routed base misses by 6.37 ns at sign-off (route-14). Run route-15 repairs
on the global route's estimates instead: route-14's tree database
(``4_cts.odb``) through the flow's global-route stage with
``SKIP_INCREMENTAL_REPAIR = 0`` and ``TNS_END_PERCENT = 100``, so that every
failing endpoint is worked on, then the ten detailed-routing passes.
Global routing and repair took 25 minutes at eight threads (``make
FLOW_DIR=build/r15 NUM_CORES=8 SKIP_INCREMENTAL_REPAIR=0
TNS_END_PERCENT=100 global-route``), and detailed routing ran at ten.

The estimates are close enough to repair on. On route-14's routed database,
the global route's estimate gives -5.85 ns and TNS -1,685 ns, and the
extracted wires -5.95 ns and -1,357 ns.

Repair
------

The global route is route-14's (overflow 5,882). ``repair_design`` then
fixed 294 slew and 71 capacitance violations with 185 buffers and 259
resized cells, and ``repair_timing`` worked for 18 minutes::

  [INFO RSZ-0094] Found 1002 endpoints with setup violations.
       0* |   0 |    0 |    0 |  0 |   0 | +0.0% | -3.221 |  -917.7 | -1313.2 | 1002 |
    final |   4 | 2524 |  560 | 23 | 639 | +0.7% | -1.955 |  -509.4 |  -568.2 |  698 | u_derotator...y_minor5[22]
  [INFO RSZ-0032] Inserted 145 hold buffers.

The stage then legalized every cell (37,194 um of displacement, 78 um at
most) and routed the changed nets again. Read back from the saved
``5_1_grt.odb`` with the global route's estimates, the result is worse than
the repair's last line:

=================================  ============  ============
figure (global-route estimate)     route-14      route-15
=================================  ============  ============
setup WNS, ss (ns)                 -5.85         -4.80
setup TNS, ss (ns)                 -1,685        -696
hold WNS (ns)                      -0.08         +0.05
worst path                         rotator's     Farrow's
                                   output        quadratic
                                   register      coefficient
``u_derotator...out_y[2]`` (ns)    -5.72         -1.56
``u_farrow...quadratic[15]`` (ns)  -3.05         -4.80
overflow in the congestion         5,630         8,126
report's cells
=================================  ============  ============

The repair fixed the derotator's detoured nets (-5.72 to -1.56 ns) and cut
the TNS by 59%. The Farrow path, which the repair's own last line put above
-1.96 ns, reads -4.80 ns once the changed nets are routed again, 1.75 ns
worse than in route-14. The 890 new buffers and 2,783 larger cells (20,768
um2 more cell area) raised the overflow that the congestion report lists by
44%.

Detailed routing
----------------

Detailed routing over the repaired global route converged more slowly than
route-14's:

=====  ==========  ==========
pass   route-14    route-15
=====  ==========  ==========
0      52,116      68,436
1      30,885      48,692
2      29,878      46,587
3      13,344      31,184
4      7,533       24,686
5      5,460       21,916
6      4,718       20,425
7      4,197       19,114
=====  ==========  ==========

The passes took 15 to 23 minutes each at ten threads against 3 to 9 at
fourteen, and the counts fell 6 to 7% a pass after the fifth. At eight
passes route-15 stood at 4.6 times route-14's count, with the repair's
own cells in the gcells that overflowed before.

Result
------

The run was not taken to sign-off. The decision did not need it: the
repair at global route buys about 1 ns of worst slack and two thirds of
the TNS on the estimates, and pays for it with a global route that
overflows more and a detailed route that is 4.6 times further from clean.
Every sign-off class but slack follows from the router's violations, so the
base flow keeps ``SKIP_INCREMENTAL_REPAIR = 1``. Run route-16 takes only
the repair's first step. Not checked: sign-off's extracted slack of the repaired
layout, and whether a repair limited to the derotator's detoured nets,
which gained 4.2 ns, would cost less routing.
