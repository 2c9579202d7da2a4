release-2: make signoff from a clean checkout, ECO 2 failed its frozen check
============================================================================

Run release-2 is ``make -k -j 4 signoff`` on a clean clone of commit
"route-10's sign-off excerpt with build-relative paths", with an empty home
directory and the flow at 14 threads. It took 113 minutes
(``real 113m1.230s``) and ended with make's status 2. For the first time one
run built and judged all three variants.

Verdicts
--------

=========  ===========================================  =============================================
variant    sign-off command                             own checks
=========  ===========================================  =============================================
base       SIGNOFF OPEN, 22 passed; open: routing,      reset simulation, context-switch probe (23
           antenna, drc, lvs, slack, clocks,            cycles), correction margin, range check and
           electrical                                   scan flush pass; floorplan check fails on 3
                                                        bands; clock-tree script fails on 8 macro
                                                        clock pins
eco1       SIGNOFF OPEN, 22 passed; open: routing,      scan flush, reset simulation, context-switch
           antenna, drc, lvs, slack, clocks,            probe (23 cycles) and pin check pass;
           electrical, record                           clock-tree script fails on 8 macro clock pins
eco12      SIGNOFF FAIL, 20 passed; failed: frozen;     scan flush, reset simulation, context-switch
           open: rtl, routing, antenna, drc, lvs,       probe (23 cycles) and pin check pass;
           slack, clocks, electrical, record            clock-tree script fails on 8 macro clock pins
=========  ===========================================  =============================================

The base's ``record`` check now passes, since ``runs/signoff.csv`` holds
route-10's figures and the base is route-10 again, figure for figure. ECO 1
added 143 cells and moved none, and ECO 2 26 cells and moved none, exactly
as in release-1.

Cause of the failure
--------------------

The frozen table of the eco12 variant still listed nine cells that ECO 2 had
moved aside on route-5's database (run eco-3). On route-10 ECO 2 moves
nothing, and the check refuses exceptions that match no change::

  fail listed | 9 frozen.except names that match no change: _093206_,
    _093214_, _093222_, _093224_, _093226_ and 4 more

The table now names only the three new flops. ``signoff run
signoff/ptrk.toml -D variant=eco12 --only frozen,goals`` on release-2's
databases then passed ``frozen`` and the ``cells_moved`` goal (the other two
goals have no figure in a partial run).

Other findings
--------------

The eco12 ``rtl`` check was undecided again on ``u_context.corr_index[7]``.
ECO 2's four zero decodes of the address and the data-phase word were the
worst pins on its changed nets, at up to 4.27 ns of slew at ss
(``eco2_address_zero_low/Y`` at the smallest ``nor4``), and they are now one
to two sizes larger. ECO 1's own figures and the routing passes are taken up
in run eco-4.

Not checked
-----------

No figures were recorded with ``--record`` for the ECO variants, and no
hand-off views were built from the ECO databases of this run.
