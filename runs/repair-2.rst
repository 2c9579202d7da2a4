repair-2: timing and electrical repair on the routed base
=========================================================

Route-14 misses setup by 6.37 ns at sign-off, although the tree stage's
repair left -1.03 ns with placement parasitics (route-9b). The extracted
wires show why: global routing sent the derotator's and the expiry scan's
nets round the overflow, and single-strength gates drive them. On route-14's
``5_2_route.odb`` with OpenROAD's extraction, the worst path ends in the
rotator's output register behind an ``inv_1`` that drives 390 fF with a
4.7 ns slew, and an ``or2_2`` that drives 409 fF::

     1    0.390    4.732    3.491   12.224 ^ _077761_/Y (sky130_fd_sc_hd__inv_1)
    11    0.409    3.223    2.664   20.133 ^ _077800_/X (sky130_fd_sc_hd__or2_2)
                                    -5.946   slack (VIOLATED)

Run repair-2 is the scripted repair stage on the routed database
(``flow/repair_routed.tcl``, ``make repair-routed``). It reads the routed
wires' parasitics from an extraction in a session of its own
(``flow/extract.tcl``), runs ``repair_design`` and the resizer's setup and
hold repair on them, legalizes only the new and resized cells with every
other cell locked, takes the wires off the changed nets and routes them
again in ten passes. All its attempts started from route-14's
``5_2_route.odb`` and ran the script directly, with the variables that
the make target sets, at four to eight threads. From attempt b2 on they
read the SPEF that attempt a2 had written before its changes.
``flow/extract.tcl`` writes the same SPEF from the same database, apart from
its date line. Their log lines are in
``repair-2/repair.txt``.

Attempts
--------

=======  ==============================================  ===============================================
attempt  repair                                          outcome
=======  ==============================================  ===============================================
a1       ``repair_design`` with global-route estimates   stopped at the first new buffer:
                                                         ``[ERROR GRT-0029] Pin wire24567/X does not
                                                         have geometries below the max routing layer``
a2       design, setup (every move) and hold, on the     4,183 cells added or resized, 2,180 rewired,
         extracted wires, extraction in the same         13,969 nets rerouted; the router stopped in
         session                                         its guide processing (assertion in
                                                         ``GuideProcessor::genGuides``)
b        ``repair_design`` only, extraction in the same  the router stopped on a wire that extraction
         session                                         had left: ``[ERROR DRT-1010] Unsupported
                                                         non-orthogonal wire ... on net
                                                         tree_delay_95_clk``
b2       as b, extraction in a session of its own        424 cells, 1,729 nets rerouted; one DRT-1231
                                                         on ``u_context.u_scan.scan_beam[4]_reg/RESET_B``
                                                         and a restart; 46,201 violations after the
                                                         first pass and 32,737 after the second, then
                                                         stopped to free the cores
c        as a2, extraction in a session of its own       the same stop in the guide processing
d        setup by sizing alone                           4,069 cells, 10,199 nets rerouted; the same
                                                         stop
e        as d, with a site of padding beside each        4,069 cells, 3,582 moved, 10,199 nets
         changed cell for legalization                   rerouted; past the guide processing, but the
                                                         first pass stood at 119,631 violations at 90%
                                                         when DRT-1231 on the same reset pin restarted
                                                         the route after 33 minutes; stopped
=======  ==============================================  ===============================================

The stop in the guide processing came with the same pin-access fault that
b2 showed by DRT-1231: a locked flop whose reset pin lost its access point
beside a moved cell. Attempt e pads every changed cell by a site on each
side, as the ECO scripts do. With the padding, 14 cells in channel A found
no room within 200 um, so the legalizer may move a changed cell 400 um.

Repair figures
--------------

OpenROAD's own figures at ss_100C_1v60, before sign-off's 5% derate. After
the repair the changed nets are on wire load, since the resizer has no
estimate for them on a routed block, so these figures are optimistic until
the nets are routed and extracted.

==================================  ===========  ===========  ===========
figure                              route-14     b2           d and e
==================================  ===========  ===========  ===========
setup WNS (ns)                      -5.946       -3.261       -2.280
setup TNS (ns)                      -1,356.8     -844.9       -205.2
hold WNS (ns)                       -0.276       -0.276       +0.050
pins over slew or capacitance       2,223        --           262
limits
cells resized                       --           395          4,297 (setup) and 395
buffers inserted                    --           29           29 and 277 for hold
nets rerouted                       --           1,729        10,199
==================================  ===========  ===========  ===========

Result
------

No attempt reached a routed database, so sign-off judged none of them. The
stage works as far as the router. The resizer repairs the extracted paths
to -2.28 ns and TNS -205 ns on its own estimates, and with the padding the
router gets past its guide processing. The router, though, does not keep route-14's
wires around 10,199 rerouted nets in a block whose global route overflows.
Its first pass climbed to 119,631 violations, against 52,116 in the first
pass of route-14's own route, and the same reset pin of
``u_context.u_scan.scan_beam[4]_reg`` that stopped antenna-2 and b2 lost its
access point again, so the route started over. The ECOs, which change 171
and 26 cells, route in five incremental passes on the same base; a repair
of thousands of cells does not.

The stage is kept as ``make repair-routed`` for the last misses of a route
without overflow, where it is meant to run. The base flow does not take it.
Not done: a pre-routing check of every pin's access point, which would let
the stage take the wires off that reset pin's net before the first pass
instead of after it.
