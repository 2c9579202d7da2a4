eco-6: ECO 1 and ECO 2 on route-19, and views-5
================================================

Run eco-6 runs the two ECO scripts on route-19's routed database
(``flow/eco.tcl`` with ``flow/eco1.tcl``, then with ``flow/eco2.tcl`` on ECO
1's result, eight threads, the commands of ``make eco-db``). The sign-off
command then judged both databases with ``--record``, the own checks ran on
each, and ``make views`` built the views of all three databases (views-5).

ECO 2 first stopped on route-19::

  [ERROR FLW-0975] no chain follows u_cdc_status.acknowledge_reg

The scan hop behind that register, the neighbour of the new
``context_late`` flop, runs through a ``buf_12`` repeater that the
placement's repair put on the long hop to ``u_regfile.copy_flat[10]_reg``,
and the script looked for the next flop's scan input on the register's own
output net only. It now follows single-load buffers to the next scan input
and puts the new flop in front of the repeater (``scan_entry`` in
``flow/eco.tcl``). ECO 1 adds no flop, so its result does not depend on the
change. The scan flush passes on both databases with the new flops on their
chains.

The scripts moved no existing cell. ECO 1 adds 162 cells against 171 on
route-17, because the base RTL changed since, and ECO 2 the same 26::

  eco: wires taken off net22252 for u_timing_nco.tap_window_q\[40\]_reg/RESET_B, which had no access point
  eco: wires taken off net22258 for u_core_regs.config_timing_q_phase\[2\]_reg/RESET_B, which had no access point
  eco: wires taken off net22253 for u_derotator.u_rotator.valid_pipe\[0\]_reg/RESET_B, which had no access point
  eco: 162 cells added, 0 cells moved, 349 nets rerouted, 13335 fillers replaced
  eco: 26 cells added, 0 cells moved, 71 nets rerouted, 6375 fillers replaced

ECO 1 took 42 minutes, three of its detailed routes stopped on a reset pin
without an access point and started again, and ECO 2 took 18. Their five
routing passes:

=====  ===========================  ===========================
pass   ECO 1 (base 193)             ECO 2 (on ECO 1)
=====  ===========================  ===========================
0      14,454                       1,916
1      11,017                       1,456
2      10,880                       1,424
3      10,262                       1,167
4      9,781                        1,022
=====  ===========================  ===========================

Half of ECO 1's last count lies in one 200 um square of channel A
(x = 1,000 to 1,200 um, y = 1,000 to 1,200 um), 7,633 of the 9,781 are
shorts, and most are on ECO 1's own nets: the dark-time reset's trunk and
its four branches to the covariance multiplexers, and the acquisition
values' taps, which run along the west edge from the core-side registers.
ECO 2's five passes over ECO 1's result took the count from 9,781 to
1,022, so five passes leave ECO 1 far from where the router converges.

Hand-off views (views-5)
------------------------

``make views VARIANT=eco1`` and ``eco12`` built the ECO views from run
eco-6's databases, and ``make views VARIANT=base`` built base's from run
release-7's rebuild of route-19 (2 to 5 minutes each, one thread). The pin
check passed on both ECO databases against route-19's pin order (227
ports). The reference registers' clock arrival at ss, without a derate,
is 4.22 ns on clk_core for base and 4.24 ns for both ECOs, and 2.31 ns on
clk_fabric for all three. Read from the slow func views against it, with
the setup uncertainty:

========================  ========  ========  ========
input, slack (ns)         base      eco1      eco12
========================  ========  ========  ========
``smp_valid``             -1.46     -1.50     -1.50
``bst_strobe``            -1.31     -1.34     -1.34
``scan_in[2]`` (func)     -0.37     -0.37     -0.37
``dec_bp[1]``             +1.07     +1.07     +1.07
``ahb_haddr``, worst      +4.95     +4.95     +2.60
========================  ========  ========  ========

On route-17 (views-4) ``smp_valid``, ``bst_strobe`` and ``scan_in[3]``
missed by 1.51, 1.59 and 1.58 ns in base. ECO 1 now moves none of the 366
arcs by 50 ps or more (8 on route-17). ECO 2 moves 20, all AHB-Lite input
arcs, up to 2.86 ns on ``ahb_haddr[3]``. The ECO LEFs' obstruction reaches
1,696.93 um against base's 1,695.23 um, and the cause was not traced.

Verdicts
--------

``signoff run signoff/ptrk.toml -D variant=eco1 -j 4 --record`` and the same
for eco12 ran side by side with base's run on release-7's database (25
minutes). Base and eco1 came to SIGNOFF OPEN with 23 passed, base's
``record`` passing against route-19's figures. Eco12 came to SIGNOFF FAIL
on ``rtl`` alone, because its pending row was still there::

  FAIL  rtl          7 of 8 items passed, 1261 s
          fail pending/*: nothing fails under the pending row ptrk-eco12:rtl: remove the row
          note: not a full proof: 228 of 21837 compare points rest on 20000 random cycles (u_context.corr_index[7], ...

On this database the random cycles decide every point that the proof
leaves open, ``u_context.corr_index[7]`` among them, so eco12's ``rtl``
passes and its row is removed. ``signoff run signoff/ptrk.toml -D
variant=eco12 --only rtl`` then passed. Both variants passed ``equiv``
against their patched RTL, ``frozen`` against the base (no existing cell
moved) and ``gatesim``. The excerpts are in ``eco-6/``.

The own checks passed on both databases: the scan flush through all nine
chains (4,325 and 4,335 shift cycles), the four-state reset simulation, the
context-switch probe (23 cycles) and the pin check (227 ports). The
clock-tree script fails on the burst buffers' four clock pins at ss (0.46
to 0.53 ns), as on the base, and passes at ff.

Figures
-------

===========================  ===============  ===============  ===============  ===============
figure (sign-off's)          base             eco1             eco12            eco1 on
                             (route-19)                                         route-17
===========================  ===============  ===============  ===============  ===============
cell area (um2)              532,872          534,256          534,559          539,481
setup WNS, ss (ns)           -2.591           -3.977           -3.979           -3.550
setup endpoints missing, ss  791              844              844              995
setup at tt                  met              met              met              -0.56 ns
hold WNS, ss / ff (ns)       -0.294 / -0.111  -0.290 / -0.111  -0.289 / -0.111  -0.250 / -0.086
port-register skew (ns)      0.638            0.638            0.638            0.542
clock slew at tt (ps)        179              179              179              170
slew / capacitance pins, ss  751 / 169        880 / 184        888 / 187        862 / 213
antenna nets                 579              594              601              691
routing checker markers      191              1,284            965              3,460
shorts among them            35               304              245              --
DRC violations               333              593              525              1,860
LVS shorts                   13               53               36               46
power, workload run (mW)     105.79           105.87           105.88           116.44
===========================  ===============  ===============  ===============  ===============

The ECOs leave a third of eco-5's markers and DRC violations, but four to
seven times the base's, most of them on ECO 1's own nets in channel A at
x = 1,000 to 1,200 um. Eco12 has fewer than eco1, because ECO 2's five
passes go on repairing ECO 1's routing.

ECO 1's own path now sets the worst setup slack: from
``u_context.elapsed[5]_reg`` through the dark-time comparison into
``u_context.captured_word[73]_reg`` (-3.98 ns at ss, against base's
-2.59 ns on ``smp_valid``). On route-17 the comparison's paths lay inside
base's worst. Its acquisition values' buffers still drive their nets round
channel A's congestion, the worst ``eco1_tap_config_timing_p11_acq_8`` at
935 fF against 353 fF at ss. The next steps for ECO 1 are more routing
passes and buffers sized for the detour. Why the comparison's path grew
from route-17 has not been traced.
