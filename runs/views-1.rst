views-1: hand-off views of route-5 and its ECO databases
=========================================================

Run views-1 built the hand-off views of the three variants with ``make views
VARIANT=base``, ``eco1`` and ``eco12`` at ``NUM_CORES=1``, two variants at a
time. The build folder linked route-5's final results as the base and the
kept databases of runs eco-1 and eco-2 as ``build/eco/eco1`` and
``build/eco/eco12``, and nothing was written into them. Each variant took
about nine minutes, about two minutes for each of its four OpenROAD
sessions. The pin check opened every variant::

  PIN CHECK PASSED: 227 ports as in build/ptrk/pin_order.txt

``make pin-check-fault VARIANT=eco12`` moved ``dec_valid`` 10 um north in a
copy of the eco12 database, and the check failed on it as it should::

  MISS  dec_valid at met3 1639.960 948.060, pin order met3 1639.960 938.060
  PIN CHECK FAILED: 1 misses

Output load in the clock-to-output arcs
---------------------------------------

The first views took their clock-to-output arcs 0.1 ns too slow at ss. The
script read the parasitics and then the constraints, whose 10 fF output load
stayed in the reduced parasitics after the timing model had set the port
loads aside. The script now sets the loads and drives to zero and reads the
parasitics again before it writes the model. The arcs below are base's, at
an external load of 0.5 fF, against the arrival that OpenSTA reports at the
port for the same load, with the derates unset, from the written
``ptrk_func.sdc``.

==================================== ========= ========= ==========
arc                                  first     views-1   path (ns)
==================================== ========= ========= ==========
``dec_valid`` fall, ss               6.716     6.610     6.645
``ahb_hreadyout`` rise, ss           3.926     3.822     4.060
``dec_valid`` fall, ff               2.592     2.552     2.566
``ahb_hreadyout`` rise, ff           1.505     1.456     1.567
==================================== ========= ========= ==========

The path column includes each output net's own wire, 2.7 fF on ``dec_valid``
and 22.4 fF on ``ahb_hreadyout``, which the views give as the pin's
capacitance. Read at that total load, the views' tables give 6.6449, 4.0602,
2.5655 and 1.5668 ns, within 0.1 ps of the paths. A check of the same model
through a small top in OpenSTA showed that the timer adds the pin's
capacitance to the load, so the views are right as they stand.

Slow and fast views
-------------------

Every view of each variant holds the same 730 arc tables in both corners.
All 160 delay tables of the fast views lie at 0.364 to 0.418 times their
slow value, and none at or above it. The flop that launches ``dec_valid``
shows that the fast view takes the fast cells::

  ss  6.2949 v u_output.dec_valid_reg/Q (sky130_fd_sc_hd__sdfrtp_1)   0.6975
  ff  2.4436 v u_output.dec_valid_reg/Q (sky130_fd_sc_hd__sdfrtp_1)   0.2174

The kit's Liberty gives that cell's clock-to-output fall at the same input
slew and load as 0.6980 ns at ss_100C_1v60 and 0.2174 ns at ff_n40C_1v95.

========================================== ============= =============
arc (base, func)                           ss (ns)       ff (ns)
========================================== ============= =============
clk_core insertion, minimum to maximum     4.23 to 6.34  1.77 to 2.51
clk_fabric insertion, minimum to maximum   2.57 to 3.31  1.02 to 1.33
``smp_data[0]`` setup and hold             -3.05, 3.41   -1.39, 1.46
``dec_bp[0]`` setup and hold               -0.93, 4.13   -0.70, 1.75
========================================== ============= =============

The budgets count from the reference register that the SDC names for each
clock, which the path reports put at 5.44 ns (ss) and 2.16 ns (ff) on
clk_core and at 3.04 and 1.18 ns on clk_fabric, with the derates unset. Read
from there, base's slow view leaves these inputs the least of their budgets
(the smallest slack of each bus, in ns):

=================== ========= =========
inputs              base      eco12
=================== ========= =========
``bst_strobe``      -2.19     -2.20
``smp_valid``       -2.02     -2.06
``scan_in`` (func)  -1.36     -1.52
``dec_bp``          +1.15     +1.18
``ahb_haddr``       +2.94     +1.51
``ahb_hwdata``      +5.78     +3.81
=================== ========= =========

The first two miss the 4.8 ns budget. Route-5's sign-off report lists only
the five worst paths of each path group, all of clk_core's in the update
engine, so these paths were not named there. The views carry no derate, so
sign-off's figures for them would be worse.

The func and shift views differ only in the reset ports' recovery arcs
(``rst_core_n`` -5.36 ns in func against 1.09 ns in shift at ss), because the scan flops' data
and scan-input checks do not depend on ``scan_en`` in the cells' Liberty.
The written SDC was read back in a session at the fast corner without a
warning, and its derate matched both SRAM macros there.

A two-flop netlist written once with derates of 1.5 and 0.5 and once
without them gave the same timing model, so OpenSTA's model carries no
derate, and the views neither.

LEF and pins
------------

The LEF of base has the die's size (1,640.36 by 1,702.72 um) and its 227
signal pins agree with the pin order in layer and centre, each a single
rectangle at the die edge. The LEFs of eco1 and eco12 are byte for byte
those of base. Every layer from nwell to met5 is obstructed from y = 0 to
1,695.91 um, which leaves 6.8 um along the north edge free. VDD and VSS are
pins on met5, and 61 VDD and 62 VSS straps run from edge to edge. The
northmost VDD strap at y = 1,688.9 um runs from x = 36.5 to 1,585.0 um with
a break at 310 um, and ``signoff/ptrk-power.toml`` lists its four ends as
power sources, although the chip cannot feed them.

Variants
--------

ECO 1 moves no arc of the slow or fast views by 50 ps or more, and the
clock-tree arcs by at most 16 ps. That shift was not traced further. The
ECO's rerouted wires and its own extraction are the likely sources. ECO 2 changes the AHB-Lite inputs and one scan input:

============================ ================ ================
arcs (func, over 50 ps)      ss (ns)          ff (ns)
============================ ================ ================
``ahb_haddr`` setup          +0.28 to +2.18   +0.15 to +0.62
``ahb_hsize`` setup          +0.17 to +0.68   +0.05 to +0.18
``ahb_hwdata[0]`` setup      +2.06 to +2.66   +0.80 to +0.86
``scan_in[7]`` setup         +1.37 to +1.64   +0.71 to +0.95
============================ ================ ================

The AHB-Lite inputs now reach the decode of 0x114 and the size check that
makes the ERROR response, and ``hwdata[0]`` the flag's clear. The buffer
behind ``scan_in[7]`` was moved by ECO 2 (run eco-2). The SDCs of the three
variants differ only in the reference register of clk_core.

What was not checked
--------------------

No sign-off check ran on the views, and no chip-level design has read them.
The GDS, SPEF and netlist are copies of the databases' own and were not
opened. The SPEF is one extraction with the flow's rules, so the fast views
were not written with minimum RC. The views rest on route-5, which fails
routing, DRC and LVS (``signoff.rst``).
