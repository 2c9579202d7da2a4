antenna-2: antenna repair after detailed routing
=================================================

Run antenna-2 repaired antennas on route-10's routed database (release-3's
``5_2_route.odb``), the step that antenna-1 could not take after global
routing while the global route overflows. ``flow/antennas.tcl`` (``make
antennas``) inserts diodes with ``repair_antennas`` and runs the router's
five passes again. It ran at six threads.

The repair found every net and placed the diodes, and the legalizer moved
261 cells to make room for them::

  [INFO ANT-0002] Found 693 net violations.
  [INFO ANT-0001] Found 933 pin violations.
  [INFO GRT-0015] Inserted 1485 diodes.

The first route stopped once, because a diode beside
``u_context.u_scan.scan_beam[4]_reg`` left its ``RESET_B`` pin without an
access point (DRT-1231). That net lost its wires and the route started
again. The router does not continue from route-10's wires: it starts again
from its first pass over the whole block and took 45 minutes::

  [INFO DRT-0199]   Number of violations = 47402.
  [INFO DRT-0199]   Number of violations = 34876.
  [INFO DRT-0199]   Number of violations = 34179.
  [INFO DRT-0199]   Number of violations = 29447.
  [INFO DRT-0199]   Number of violations = 26971.

  [INFO ANT-0002] Found 74 net violations.
  [INFO ANT-0001] Found 101 pin violations.

=============================  ==============  ==============
figure (router's own checks)   route-10        antenna-2
=============================  ==============  ==============
antenna nets                   693             74
antenna pins                   933             101
diodes                         0               1,485
violations after pass 4        7,533           26,971
=============================  ==============  ==============

The repair removes nine tenths of the antenna nets but leaves 3.6 times the
routing violations, since the same five passes, run over a block that is
already routed and now holds 1,485 more cells in its congested gcells,
converge more slowly than on route-10's first route. The database was not
taken through the final stages, so sign-off did not judge it. The base flow
keeps its antennas unrepaired until a global route without overflow lets
the flow repair them before detailed routing.
