release-5: release 1.1, make signoff from a clean checkout
==========================================================

Run release-5 is ``make -k -j 4 signoff`` on a clean clone of commit
"Route-16's second sign-off run: record passes with its figures in
runs/signoff.csv, SIGNOFF OPEN with 23 passed" (1a3d07c), with an empty
home directory and the flow at its default of 14 threads. It took 164
minutes (``real 164m8.006s``) and ended with make's status 2, from the own
checks and the ``record`` checks listed below. It built the base from
synthesis to the GDS, ECO 1 on the routed base and ECO 2 on ECO 1, ran the
project's own checks on each database and patched RTL, and ran the sign-off
command over every check of each variant.

The base is route-16. The clean build repeated its router counts pass for
pass (51,880 to 3,603), and its final DEF (apart from the date line) and
netlist equal route-16's byte for byte, so the slew and capacitance hook at
global route gives the same result at 14 threads as at the 10 it ran with
in route-16.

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
eco1       SIGNOFF FAIL, 22 passed (equiv, rtl, frozen  scan flush, reset simulation, context-switch
           and gatesim among them); failed: record;     probe (23 cycles) and pin check pass;
           open: routing, antenna, drc, lvs, slack,     clock-tree script fails on 8 macro clock pins
           clocks, electrical
eco12      SIGNOFF FAIL, 21 passed (equiv, frozen and   scan flush, reset simulation, context-switch
           gatesim among them); failed: record; open:   probe (23 cycles) and pin check pass;
           rtl, routing, antenna, drc, lvs, slack,      clock-tree script fails on 8 macro clock pins
           clocks, electrical
=========  ===========================================  =============================================

The lock check had nothing to compare in the clone, as in release-3, so
the base has 22 passed here against 23 in route-16's own run. Each ECO
variant failed ``record`` only because ``runs/signoff.csv`` still held
release-3's figures for it, taken on route-10 (setup -6.45 and -6.46 ns
against -3.58 ns now). The other checks of all three variants reached
their verdicts. The excerpts are in ``release-5/``, written from each
run's ``report.json`` with one line per check and its failing items, and
the own checks' lines are in ``release-5/own-checks.txt``.

The ECO scripts moved no existing cell::

  eco: wires taken off net22501 for u_context.u_beams.g_word\[5\].valid_word\[1\]_reg/RESET_B, which had no access point
  eco: 171 cells added, 0 cells moved, 356 nets rerouted, 13710 fillers replaced
  eco: 26 cells added, 0 cells moved, 72 nets rerouted, 5933 fillers replaced

Figures
-------

=================================  ============  ============  ============
figure (sign-off's)                base          eco1          eco12
=================================  ============  ============  ============
cell area (um2)                    538,012       539,481       539,784
setup WNS, ss (ns)                 -3.543        -3.583        -3.578
setup endpoints missing, ss        975           994           994
setup WNS, tt / ff (ns)            -0.51/+0.25   -0.55/+0.23   -0.55/+0.23
hold WNS, ss / tt / ff (ns)        -0.265 /      -0.266 /      -0.272 /
                                   -0.179 /      -0.176 /      -0.178 /
                                   -0.093        -0.091        -0.093
port-register skew (ns)            0.554         0.550         0.550
clock slew at tt (ps)              169           169           169
slew / capacitance pins, ss        818/202       858/209       873/214
antenna nets                       682           694           699
routing checker markers            3,644         4,399         3,872
DRC violations                     2,511         2,662         2,541
LVS shorts                         77            92            83
power, workload run (mW)           116.35        116.42        116.44
static IR drop                     0.22%         0.22%         0.22%
=================================  ============  ============  ============

On route-10 the ECOs' five routing passes had left fewer markers than the
base (release-3). On route-16, whose own ten passes converged further, they
leave more. The router's own count for ECO 1 rose from the base's 3,603 to
14,928 in its first pass and ended at 9,713, and ECO 2 went from 8,152 to
7,023. Run passes-1 showed the same rise on reading the routed base without
any change (3,603 to 5,824), so most of it comes from routing again over a
routed database, not from the change.

ECO 1's worst electrical pins are its own. The slew at ss is led by
``eco1_timing_p11_11/A1`` (6.39 ns), and the capacitance by the buffer that
drives the ``p11`` acquisition value across channel A
(``eco1_tap_config_timing_p11_acq_7/X``, 695 fF against 353 fF). Setup and
hold in both ECO variants stay on the base's paths. Eco12's ``rtl`` check
was undecided again on ``u_context.corr_index[7]``. Both values that
``u_pilot_corr`` loads into ``block_apply_index`` have bit 7 set (192 and
176 in the low nine bits), so synthesis drives the partner register with a
constant 1, and it changes only from a start at 0 through the first pilot
block's result, which none of the random cycles reached in this variant.

Recorded figures
----------------

After the run, ``signoff run signoff/ptrk.toml -D variant=eco1 -j 4
--record`` and the same for eco12, each with an output folder of its own,
judged the databases of this run again and wrote their figures into
``runs/signoff.csv``. They took 18 minutes each, side by side. Every check
came to the verdict of the run above, and ``record`` was not compared while
it wrote the figures, so eco1 came to SIGNOFF OPEN with 22 passed and eco12
to SIGNOFF OPEN with 21 passed, with the same classes open::

  SIGNOFF OPEN ptrk-eco1 (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF OPEN ptrk-eco12 (not signed off): 21 passed; open: rtl, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

Hand-off views (views-3)
------------------------

After the run, ``make views VARIANT=base``, ``eco1`` and ``eco12`` built the
hand-off views of the three databases of this run in ``build/ptrk/``:
GDS, abstract LEF, Liberty for both modes at the slow and fast corners,
netlist, SPEF and SDC. Each took 2 to 3 minutes, and the pin check passed
on both ECO databases against the base's pin order (227 ports).

Not checked
-----------

The own checks that fail are the floorplan check (channel A at 74.0%
against 72%, 10.3% of channel A's units outside it, other units' cells in
the margins) and the clock-tree script (8 of 16 macro clock pins more than
0.3 ns from their wrapper's registers at ss), as in route-16. The make
target stops at the slow corner's failure, so the fast corner of the
clock-tree script did not run on these databases in this run. On route-16,
the same base database, every macro clock pin was within 0.3 ns at ff.
