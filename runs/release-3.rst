release-3: release 1.0, make signoff from a clean checkout
==========================================================

Run release-3 is ``make -k -j 4 signoff`` on a clean clone of commit "ECO
scripts: ECO 1's acquisition values through a buffer beside each register"
(88c1249), with an empty home directory and the flow at 14 threads. It took
126 minutes (``real 125m49.468s``) and ended with make's status 2, from the
project's own checks listed below. It built the base from synthesis to the
GDS, ECO 1 on the routed base and ECO 2 on ECO 1, ran the project's own
checks on each database and patched RTL, and ran the sign-off command over
every check of each variant. Every variant reached a verdict, and none
failed, so this commit is release 1.0. The excerpts of the three reports are
in ``release-3/``, written from each run's ``report.json``, one line per
check with its failing items.

The base is route-10 again: its DEF, netlist and SPEF (apart from the date
line) equal release-2's byte for byte.

Verdicts
--------

=========  ===========================================  =============================================
variant    sign-off command                             own checks
=========  ===========================================  =============================================
base       SIGNOFF OPEN, 22 passed; open: routing,      reset simulation, context-switch probe (23
           antenna, drc, lvs, slack, clocks,            cycles), correction margin over 11 bench runs,
           electrical                                   range check and scan flush (nine chains) pass;
                                                        floorplan check fails on 3 bands; clock-tree
                                                        script fails on 8 macro clock pins
eco1       SIGNOFF OPEN, 22 passed (equiv, rtl, frozen  scan flush, reset simulation, context-switch
           and gatesim among them); open: routing,      probe (23 cycles) and pin check pass;
           antenna, drc, lvs, slack, clocks,            clock-tree script fails on 8 macro clock pins
           electrical, record
eco12      SIGNOFF OPEN, 21 passed (equiv, frozen and   scan flush, reset simulation, context-switch
           gatesim among them); open: rtl, routing,     probe (23 cycles) and pin check pass;
           antenna, drc, lvs, slack, clocks,            clock-tree script fails on 8 macro clock pins
           electrical, record
=========  ===========================================  =============================================

The ECO scripts moved no existing cell::

  eco: 171 cells added, 0 cells moved, 356 nets rerouted, 13846 fillers replaced
  eco: 26 cells added, 0 cells moved, 71 nets rerouted, 5966 fillers replaced

Figures
-------

=================================  ============  ============  ============
figure (sign-off's)                base          eco1          eco12
=================================  ============  ============  ============
cell area (um2)                    533,866       535,335       535,637
setup WNS, ss (ns)                 -6.381        -6.448        -6.462
setup endpoints missing, ss        1,072         1,091         1,092
setup WNS, tt / ff (ns)            -1.10/-0.11   -1.19/-0.16   -1.19/-0.16
hold WNS, ss / tt / ff (ns)        -0.271 /      -0.274 /      -0.276 /
                                   -0.174 /      -0.176 /      -0.178 /
                                   -0.093        -0.094        -0.095
port-register skew (ns)            0.547         0.543         0.544
clock slew at tt (ps)              169           170           169
slew / capacitance pins, ss        2,155/487     2,206/503     2,229/504
antenna nets                       693           714           721
routing checker markers            7,485         6,363         5,158
DRC violations                     2,970         2,544         2,366
LVS shorts                         253           151           116
power, workload run (mW)           116.18        116.25        116.27
static IR drop                     0.22%         0.22%         0.22%
=================================  ============  ============  ============

Against release-1 the five routing passes of each ECO turn the sign-off
markers from above the base's to below it (eco1 9,820 to 6,363, eco12 9,926
to 5,158), and DRC and LVS shorts fall with them. The passes rip up and
reroute base nets near the base's own markers. In the router's own count
ECO 1 ended at 16,252, and ECO 2, which starts from ECO 1's database, at
5,100::

  [INFO DRT-0199]   Number of violations = 6859.
  [INFO DRT-0199]   Number of violations = 6462.
  [INFO DRT-0199]   Number of violations = 6431.
  [INFO DRT-0199]   Number of violations = 5710.
  [INFO DRT-0199]   Number of violations = 5100.

So the base's own routing is not converged after its five passes, which
route-10's second run had shown too (4,197 after pass 7).

ECO 1's worst pin is no longer its own: the slew at ss is led by base's
``_090966_/B`` (8.95 ns) and the capacitance by the buffer that now drives
the ``p11`` acquisition value across channel A
(``eco1_tap_config_timing_p11_acq_12/X``, 879 fF against 353 fF), whose
net detours round channel A's congestion (run eco-4). ECO 2's zero decodes
no longer appear among the worst pins. Eco12's ``rtl`` check was undecided
again on ``u_context.corr_index[7]``.

Recorded figures
----------------

Afterwards ``signoff run signoff/ptrk.toml -D variant=eco1 --record`` and the
same for eco12, on the databases of this run with their own output folders,
wrote the ECO variants' figures into ``runs/signoff.csv``. Each came to the
verdicts above except that ``record`` failed, because the pending rows for
the missing records were still listed::

  fail nothing fails under the pending row ptrk-eco1:record: remove the row

Those rows are removed.

Hand-off views (views-2)
------------------------

After the run, ``make views VARIANT=base``, ``eco1`` and ``eco12`` built the
hand-off views of the three databases of this run in ``build/ptrk/``. Each
took about 8 minutes. Base's views equal release-2's, and the ECO views
keep base's pins (pin check passed). The figures of the integration notes
come from these views.

Not checked
-----------

The own checks that fail are the floorplan check (channel A at 73.7%
against 72%, 10.2% of channel A's units outside it, other units' cells in
the margins) and the clock-tree script (8 of 16 macro clock pins more than
0.3 ns from their wrapper's registers at ss), the same as in route-10. The
make target stops at the slow corner's failure, so the fast corner was run
by hand afterwards on the base database with the same script: every macro
clock pin is within 0.3 ns there (0.226 ns at most, on ``u_buf1``), and the
clk_core port registers lie within 0.301 ns of each other
(``release-3/clock-tree-fast.txt``). The ECO databases' fast corner was not
run.
