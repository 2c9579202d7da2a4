route-16: slew and capacitance repair at global route
=====================================================

Route-15 showed where the repair at global route gains and where it costs.
Its first step, ``repair_design`` on the global route's estimates, fixed
294 slew and 71 capacitance violations with 185 buffers and 259 resized
cells, and that alone took the estimated setup from -5.85 to -3.22 ns,
since the worst paths are single-strength gates that drive detoured wires.
The 890 buffers and 2,783 resized cells of the whole repair were what
raised the overflow. Run route-16 keeps only the first step: a hook after
global routing (``flow/repair_global.tcl``, ``POST_GLOBAL_ROUTE_TCL``) runs
``repair_design``, legalizes and routes the changed nets again, on
route-14's tree database. It took 7.5 minutes at ten threads (``make
FLOW_DIR=build/r16 NUM_CORES=10
POST_GLOBAL_ROUTE_TCL=flow/repair_global.tcl global-route``), and the
detailed route and final stages ran at fourteen (``make FLOW_DIR=build/r16
NUM_CORES=14 gds``).

The hook's own lines::

  [INFO RSZ-0034] Found 294 slew violations.
  [INFO RSZ-0036] Found 71 capacitance violations.
  [INFO RSZ-0039] Resized 259 instances.
  [INFO RSZ-0038] Inserted 185 buffers in 328 nets.
  worst slack max -3.22
  worst slack min -0.07
  tns max -1313.20

Detailed routing
----------------

Unlike route-15's, the ten passes over the repaired global route follow
route-14's closely and end 6% above it. They took 70 minutes.

=====  ==========  ==========  ==========
pass   route-14    route-15    route-16
=====  ==========  ==========  ==========
0      52,116      68,436      51,880
1      30,885      48,692      30,894
2      29,878      46,587      29,756
3      13,344      31,184      14,535
4      7,533       24,686      8,522
5      5,460       21,916      6,630
6      4,718       20,425      5,313
7      4,197       19,114      4,567
8      3,840       --          4,107
9      3,387       --          3,603
=====  ==========  ==========  ==========

Sign-off
--------

``signoff run signoff/ptrk.toml -D variant=base -j 4`` judged the final
database in 18 minutes (``route-16/signoff-base.txt``). The project's own
checks ran on the same database (``route-16/own-checks.txt``).

=================================  ================  ================
figure (sign-off's)                route-14          route-16
=================================  ================  ================
setup WNS, ss (ns)                 -6.367            -3.543
setup endpoints missing, ss        1,073             975
setup TNS, ss (ns)                 -1,651            -1,100
setup WNS, tt / ff (ns)            -1.10 / -0.11     -0.51 / +0.25
hold WNS, ss / tt / ff (ns)        -0.262 / -0.169   -0.265 / -0.179
                                   / -0.090          / -0.093
slew / capacitance pins, ss        2,160 / 488       818 / 202
worst slew, ss (ns)                8.78              2.23
routing checker markers            3,460             3,644
shorts in the routing check        346               406
DRC violations                     2,289             2,511
LVS shorts                         66                77
faults at the 1 kbyte / 2 kbyte    8,696 / 8         9,308 / 25
macros' edges
antenna nets                       700               682
port-register skew, clk_core (ns)  0.547             0.554
clock slew at tt (ps)              169               169
power, workload run (mW)           116.19            116.35
IR drop (%)                        0.22              0.22
cell area (um2)                    533,866           538,012
=================================  ================  ================

Setup at ss improves by 2.8 ns and its TNS by a third, the tt and ff
misses on the scan input's path shrink or close, and the slew and
capacitance violators fall to 38% and 41%. The worst setup path no longer runs
through the derotator's detoured nets, as route-14's did, but from ``u_cdc_config.config_index[4]`` into the engine's shared
reciprocal. Routing is 5% worse in markers and 10% in DRC, and LVS has 11
more shorts, from the 185 buffers in the same congested gcells. Hold,
clocks and power are unchanged.

The verdict is SIGNOFF FAIL with 22 passed: routing, antenna, drc, lvs,
slack, clocks and electrical open as before, and ``record`` failed because
``runs/signoff.csv`` still held route-10's setup slack (-6.38 ns against
-3.54 ns). With route-16's figures in the base's rows of
``runs/signoff.csv``, a second run of the same command on the same
database (18 minutes) passed ``record`` and gave SIGNOFF OPEN with 23
passed and the same seven classes open. The scan flush passes on
all nine chains, the clock-tree script finds the same 8 of 16 macro clock
pins beyond 0.3 ns at ss and none at ff, and the floorplan check fails the
same three band figures (channel A at 74.0% on the final database).

The hook is now part of the flow (``POST_GLOBAL_ROUTE_TCL`` in
``flow/config.mk``), and route-16 is the best routed database. The ECO
variants have not been built on it. Not checked: a clean-checkout ``make``
of the new flow, which should reproduce route-16 at fourteen threads
(the hook ran at ten here).
