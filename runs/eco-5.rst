eco-5: ECO 1 and ECO 2 on route-17, and views-4
================================================

Run eco-5 runs the two ECO scripts on route-17's routed database, the base
that the flow's twenty detailed-routing passes give (``flow/eco.tcl`` with
``flow/eco1.tcl``, then with ``flow/eco2.tcl`` on ECO 1's result, eight
threads, the commands of ``make eco-db``). The scripts are those of
release 1.1. The sign-off command then judged both databases with
``--record``, the own checks ran on each, and ``make views`` built the
views of all three databases (views-4).

The scripts added the same cells as on route-16, and moved none::

  eco: wires taken off net22501 for u_context.u_beams.g_word\[5\].valid_word\[1\]_reg/RESET_B, which had no access point
  eco: 171 cells added, 0 cells moved, 356 nets rerouted, 13710 fillers replaced
  eco: 26 cells added, 0 cells moved, 72 nets rerouted, 5933 fillers replaced

ECO 1 took 31 minutes and ECO 2 20. Their five routing passes started
again over the routed base, as in release-5:

=====  ===========================  ===========================
pass   ECO 1 (base 1,871)           ECO 2 (on ECO 1)
=====  ===========================  ===========================
0      12,186                       6,330
1      9,346                        5,909
2      9,239                        5,875
3      8,201                        5,721
4      7,699                        5,453
=====  ===========================  ===========================

Verdicts
--------

Both variants came to SIGNOFF OPEN, eco1 with 23 passed and eco12 with 22,
with the base's seven classes open and, in eco12, ``rtl``. Each passed
``equiv`` against its patched RTL and ``frozen`` against the base. Eco12's
``rtl`` was undecided on ``u_context.corr_index[7]`` again, for the cause
given in release-5::

  SIGNOFF OPEN ptrk-eco1 (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record
  SIGNOFF OPEN ptrk-eco12 (not signed off): 22 passed; open: rtl, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

The own checks passed on both: the scan flush through all nine chains,
the four-state reset simulation, the context-switch probe (23 cycles) and
the pin check against the base's pin order (227 ports). The clock-tree
script failed on the base's eight macro clock pins at ss (0.31 to 0.52 ns)
and passed at ff. The excerpts are in ``eco-5/``.

Figures
-------

===========================  ===============  ===============  ===============  ===============
figure (sign-off's)          base             eco1             eco12            eco1 on
                             (route-17)                                         route-16
===========================  ===============  ===============  ===============  ===============
cell area (um2)              538,012          539,481          539,784          539,481
setup WNS, ss (ns)           -3.539           -3.550           -3.575           -3.583
setup endpoints missing, ss  976              995              994              994
setup WNS, tt / ff (ns)      -0.52 / +0.25    -0.56 / +0.22    -0.56 / +0.22    -0.55 / +0.23
hold WNS, ss / ff (ns)       -0.251 / -0.086  -0.250 / -0.086  -0.255 / -0.088  -0.266 / -0.091
port-register skew (ns)      0.548            0.542            0.541            0.550
clock slew at tt (ps)        170              170              170              169
slew / capacitance pins, ss  819 / 200        862 / 213        873 / 213        858 / 209
antenna nets                 684              691              699              694
routing checker markers      1,970            3,460            3,163            4,399
DRC violations               1,622            1,860            1,845            2,662
LVS shorts                   8                46               48               92
power, workload run (mW)     116.37           116.44           116.45           116.42
===========================  ===============  ===============  ===============  ===============

The last column is release-5's ECO 1 on route-16. On the better base the
ECOs leave fewer markers, DRC violations and shorts than before, but still
about twice the base's, because the router's first pass over the changed
database reroutes far more than the changed nets. The setup and hold
misses stay on the base's paths.

ECO 1's own nets still detour round channel A's congestion. The buffer of
one ``p11`` acquisition bit (``eco1_tap_config_timing_p11_acq_7``) drives
975 fF against 353 fF at ss (695 fF on route-16), and the gate
``eco1_timing_p11_7`` that it feeds sees 7.42 ns of slew. These nets now
break the limits at tt and ff as well (14 and 8 slew pins). The buffer
sits beside its register at (548.8, 971.0) um and the multiplexer that it
feeds at (1,051.6, 992.8) um, 525 um apart, both in channel A, and for that
distance the script chose a buf_4. A load of 975 fF is several times the
capacitance of a 525 um wire, so the routed net runs far longer than the
distance between its pins, round the congestion that is left.

Hand-off views (views-4)
------------------------

``make views VARIANT=base``, ``eco1`` and ``eco12`` built the views of the
three databases (2 to 3 minutes each). The pin check passed on both ECO
databases. Read from the slow func views against the reference arrival
(4.39 ns on clk_core for base, 4.41 ns for both ECOs), without a derate:

========================  ========  ========  ========
input, slack (ns)         base      eco1      eco12
========================  ========  ========  ========
``bst_strobe``            -1.59     -1.64     -1.64
``scan_in[3]`` (func)     -1.58     -1.65     -1.66
``smp_valid``             -1.51     -1.57     -1.57
``ahb_haddr[5]``          --        --        +2.74
========================  ========  ========  ========

On route-10 (views-2) ``smp_valid`` and ``bst_strobe`` missed by 3.22 and
3.14 ns. ECO 1 moves 8 of 366 arcs by 50 ps or more, the largest the setup
arc of ``bst_time[0]`` by 0.11 ns. ECO 2 moves 21, all of them AHB-Lite
input arcs, up to 2.68 ns on ``ahb_haddr[3]``, because the address decode of
the new register loads them.

Not checked
-----------

No clean checkout has built route-17 or these ECO databases yet. They were
made from route-16's global route in a separate build folder, so the run
that rebuilds them with the flow's twenty passes is still to come.
