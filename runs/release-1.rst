release-1: make signoff from a clean checkout
=============================================

Run release-1 is ``make -k -j 4 signoff`` on a clean clone of commit
"make signoff: the own checks beside the sign-off runs instead of ahead of
them", with an empty home directory and the flow at 14 threads. It built the
base from synthesis to the GDS, ECO 1 on the routed base, ECO 2 on ECO 1,
the project's own checks, and ran the sign-off command on each variant. The
run took 94 minutes 40 seconds (``real 94m39.728s``) and ended with make's
status 2. Excerpts of the three sign-off reports are in ``release-1/``.

The base is route-10 again
--------------------------

Every stage gave route-10's figures at 14 threads, where route-10 had run at
eight: 7,533 router violations after pass 4 (detailed routing took 27
minutes here against 117), and every sign-off figure of the base equals
route-10's, so the flow repeats across thread counts. A separate run of the
sign-off command with ``--record`` on the same base database wrote the
figures now in ``runs/signoff.csv``.

Verdicts
--------

=========  ========================================  ==========================================
variant    sign-off command                          own checks
=========  ========================================  ==========================================
base       SIGNOFF OPEN, 22 passed; open: routing,   reset simulation, context-switch probe,
           antenna, drc, lvs, slack, clocks,         correction margin, range check and scan
           electrical, record                        flush pass; floorplan check fails on 3
                                                     bands; clock-tree script fails on 8 macro
                                                     clock pins
eco1       SIGNOFF OPEN, 23 passed (equiv, rtl,      scan flush of all nine chains, reset
           frozen and gatesim among them); open:     simulation, context-switch probe (23
           routing, antenna, drc, lvs, slack,        cycles) and pin check pass; clock-tree
           clocks, electrical, record                script fails on 8 macro clock pins
eco12      not reached: ECO 2 stopped in the         not reached
           placement check (DPL-0033)
=========  ========================================  ==========================================

ECO 1 added 143 cells and moved none, and the router stopped once on a
pin without an access point, whose net the script then cleared::

  eco: wires taken off net22499 for u_context.u_scan.scan_beam\[4\]_reg/RESET_B, which had no access point
  eco: 143 cells added, 0 cells moved, 328 nets rerouted, 12673 fillers replaced

ECO 2 legalized its 23 cells and then failed the placement check::

  [WARNING DPL-0011] Padding check failed (1).
  [ERROR DPL-0033] detailed placement checks failed.

The padding of one site beside each new cell had been set to keep the
neighbours' pins reachable, and the legalizer left one new cell against a
locked neighbour. The padding is now taken off the new cells before the
check (``flow/eco.tcl``). With that change ECO 2 ran on the same ECO 1
database and added 26 cells, moved none and rerouted 71 nets.

ECO 2 after the fix
-------------------

``make signoff-eco12 checks-eco12`` then ran on the same build, with the
base and ECO 1 databases held by ``-o``. Its sign-off ended in SIGNOFF FAIL:
``frozen`` could not read the base database, and so ``goals`` had no
``cells_moved``, because the sub-make of ``eco-checks`` does not inherit
``-o`` and began to rebuild the base from its floorplan after the changed
``flow/eco.tcl``, which removed the base's results. That rebuild was
stopped. The other checks of eco12 ran on its own database: equiv passed,
``rtl`` was undecided as before on ``u_context.corr_index[7]``, and the open
classes are eco1's with the figures below. Eco12's own checks did not run.

Figures
-------

=================================  ============  ============  ============
figure (sign-off's)                base          eco1          eco12
=================================  ============  ============  ============
cell area (um2)                    533,866       535,077       535,342
setup WNS, ss (ns)                 -6.381        -6.423        -6.442
setup endpoints missing, ss        1,072         1,093         1,095
setup WNS, tt / ff (ns)            -1.10/-0.11   -1.23/-0.19   -1.23/-0.19
hold WNS, ss (ns)                  -0.271        -0.272        -0.272
port-register skew (ns)            0.547         0.542         0.542
clock slew at tt (ps)              169           169           169
slew / capacitance pins, ss        2,155/487     2,288/518     2,318/522
antenna nets                       693           703           707
routing checker markers            7,485         9,820         9,926
DRC violations                     2,970         3,357         3,370
LVS shorts                         253           257           276
power, workload run (mW)           116.18        116.24        116.25
=================================  ============  ============  ============

ECO 1's three routing passes left 19,593 violations in the router's own
count (22,840 after the first), against base's 7,533, because on a base
with markers they rip up base nets near them. Its worst slew pin is its own
``eco1_timing_p11_12/A1`` (14.93 ns at ss), driven by
``u_core_regs.config_timing_p11_acq[12]_reg`` through 954 fF: the
acquisition values are taken from the register file in the south row and
carried to the predict path between the state macros without a buffer.

Not checked
-----------

Eco12's own checks, its ``frozen`` check and its record were not run to an
end. No hand-off views were built from these databases (``make views`` of
base failed for want of the base's SPEF after the rebuild began). The release
is not named, because no single ``make signoff`` reached every variant.
