Route-23: the current RTL
=========================

Route-23 is the committed flow on the RTL of commit 89fc5dc, which adds to
route-22's RTL the shared divider's new order (the magnitude ahead of both
background reciprocals), the dropped carrier reciprocal between the carrier
loop's gain steps (design review, rows V30 and V31), and an apply index
whose constant bits are no longer registered. Its synthesis has 67,585
cells and 473,036 um2, 21 cells fewer than route-22's. The stages up to
the global route ran at four threads from a clean clone while route-22's
sign-off shared the machine.

==============================  ==============  ==============
figure                          route-22        route-23
==============================  ==============  ==============
setup after global placement    -533.78 ns      -528.83 ns
setup placed                    -9.64 ns        -6.82 ns
setup after the tree            -1.38 ns        -1.88 ns
hold after the tree             +0.05 ns        +0.049 ns
global routing overflow         6,315           6,253
setup after the repair at GRT   -3.13 ns        -3.40 ns
TNS after the repair at GRT     -1,293 ns       -1,246 ns
hold after the repair at GRT    -0.09 ns        -0.12 ns
==============================  ==============  ==============

The global route overflows within 1% of route-22's. The figure after global
placement is the flow's report before any repair.

Detailed routing and sign-off
-----------------------------

``make gds`` continued from the saved global route at fourteen threads.
The router's counts followed route-22's closely and ended lower, but the
passes took 224 minutes against 190:

::

  [INFO DRT-0199]   Number of violations = 67211.
  [INFO DRT-0199]   Number of violations = 45906.
  [INFO DRT-0199]   Number of violations = 44390.
  [INFO DRT-0199]   Number of violations = 26044.
  [INFO DRT-0199]   Number of violations = 18355.
  [INFO DRT-0199]   Number of violations = 14095.
  [INFO DRT-0199]   Number of violations = 11992.
  [INFO DRT-0199]   Number of violations = 9929.
  [INFO DRT-0199]   Number of violations = 7990.
  [INFO DRT-0199]   Number of violations = 6488.

``signoff run signoff/ptrk.toml -D variant=base -j 4 --record`` on the final
database took 50 minutes and gave SIGNOFF OPEN with 22 checks passed. The
open checks are those of route-22: routing, antenna, drc, lvs, slack, clocks
and electrical (``route-23/signoff-base.txt``).

==============================  ==============  ==============
figure (sign-off)               route-22        route-23
==============================  ==============  ==============
setup at ss                     -3.37 ns        -3.68 ns
endpoints missing setup at ss   1,079           1,097
setup at tt                     +0.09 ns        -0.32 ns
hold at ss, tt, ff              -0.17, -0.11,   -0.45, -0.28,
                                -0.08 ns        -0.14 ns
routing markers                 6,838           6,210
DRC violations                  2,303           2,112
LVS shorts                      228             296
antenna nets                    617             604
slew, capacitance pins at ss    954, 233        1,113, 249
port registers' skew at ss      0.643 ns        0.549 ns
clock slew at tt                176.8 ps        165.8 ps
power, workload run             106.6 mW        106.3 mW
cell area                       570,032 um2     567,524 um2
==============================  ==============  ==============

The worst setup path at ss runs from ``u_context.restore_forward_reg`` into
``u_context.bank_elapsed[40]_reg``, inside channel A's congestion. The one
endpoint that misses at tt is ``u_buf0.read_data[19]_reg``'s scan data
input, reached from ``scan_in[1]`` after the port's 10 ns input delay. Mode
func holds ``scan_en`` at 0, so that path never carries data in operation,
but the constraints time it. Every hold miss lies at ``u_state5``'s address
pins, and the clock-tree script finds that macro's clock 0.252 ns later than
its wrapper's registers at ss. The macros have a typical-only timing view,
so these hold figures are estimates.

The project's own checks on the final database (``make -k checks-base``,
``route-23/own-checks.txt``): the scan flush passes on all nine chains, the
reset simulation, the context-switch probe (23 cycles at worst), the
correction margin, the scan window and the range check pass. The floorplan
check misses four bands as on route-22 (channel A 79.5%). The clock-tree
script fails three burst-buffer clock pins at ss (0.35 to 0.42 ns) and
passes at ff (0.153 ns at most).

ECO 1 ran on this database (``make eco-db VARIANT=eco1``, ten threads)
beside the sign-off. Its router stopped on no pin this time, and its count
went 17,658, 15,355, 15,038 and 13,710 in the first four of its five passes
(route-22's first pass: 44,947). The run was stopped in the fifth pass, so
ECO 1 and ECO 2 on this database, their sign-off and the views are still
to come.
