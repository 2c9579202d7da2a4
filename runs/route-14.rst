route-14: route-9b's global route in ten detailed-routing passes
================================================================

Release-3 showed that the base's five detailed-routing passes had not
converged: the ECOs' own passes over the routed base lowered its markers.
Run route-14 is the base flow with ``DETAILED_ROUTE_END_ITERATION`` raised
from 4 to 9 (``flow/config.mk``), so the router makes ten passes. Every
stage before detailed routing has the same inputs as release-3's base, and
release-3 reproduced route-10 byte for byte, so the run started from
release-3's global route (``5_1_grt.odb``) with ``make FLOW_DIR=build/r14
NUM_CORES=14 gds``. It took 57 minutes, 55 of them in detailed routing.
The sign-off command judged the result with ``signoff run
signoff/ptrk.toml -D variant=base -j 4`` in 16 minutes. Its excerpts are
in ``route-14/``.

Detailed routing
----------------

The first five passes repeat route-10's counts exactly, and the next five
take the violations down by 8% to 28% a pass::

  [INFO DRT-0199]   Number of violations = 7533.      pass 4
  [INFO DRT-0199]   Number of violations = 5460.
  [INFO DRT-0199]   Number of violations = 4718.
  [INFO DRT-0199]   Number of violations = 4197.
  [INFO DRT-0199]   Number of violations = 3840.
  [INFO DRT-0199]   Number of violations = 3387.      pass 9

Of the 3,387 left, 2,653 are shorts and 731 metal spacing faults.

Sign-off
--------

=================================  ================  ================
figure (sign-off's)                route-10          route-14
=================================  ================  ================
routing checker markers            7,485             3,460
shorts in the routing check        944               346
DRC violations                     2,970             2,289
LVS shorts                         253               66
faults at the 1 kbyte / 2 kbyte    8,333 / 30        8,696 / 8
macros' edges
antenna nets                       693               700
setup WNS, ss (ns)                 -6.381            -6.367
setup endpoints missing, ss        1,072             1,073
setup WNS, tt / ff (ns)            -1.10 / -0.11     -1.10 / -0.11
hold WNS, ss / tt / ff (ns)        -0.271 / -0.174   -0.262 / -0.169
                                   / -0.093          / -0.090
slew / capacitance pins, ss        2,155 / 487       2,160 / 488
port-register skew, clk_core (ns)  0.547             0.547
clock slew at tt (ps)              169               169
power, workload run (mW)           116.18            116.19
=================================  ================  ================

The verdict is the same, SIGNOFF OPEN with 23 checks passed and routing,
antenna, drc, lvs, slack, clocks and electrical open. The routing check's
markers fall by 54%, its shorts by 63% and the LVS shorts by 74%. The
DRC count falls by 23%: met1 spacing (m1.2) from 1,695 to 846, while met2
spacing (m2.2) stays at about a thousand (1,095). Timing and the electrical
checks are unchanged, because they are set by the nets that the overflowing
global route sent over the macros, and more passes do not shorten them.

The flow now makes ten passes. The ECOs, which run their own five passes on
the routed base, were not run on this database, so the ECO figures in the
README are still release-3's on route-10.

Own checks
----------

The scan flush passes on all nine chains. The clock-tree script finds the
same 8 of 16 macro clock pins more than 0.3 ns from their wrapper's
registers at ss (0.305 to 0.565 ns), and the floorplan check fails on the
same three band figures as route-9b, whose placement this is. At ff every
macro clock pin is within 0.3 ns of its wrapper's registers
(``route-14/clock-tree-fast.txt``).
