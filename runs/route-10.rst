route-10: route-9b's global route in five detailed-routing passes
==================================================================

Run route-10 takes the global route of route-9b (synth-10's RTL in route-8's
floorplan, overflow 5,882) through detailed routing, fill, extraction and the
GDS, and the sign-off command judged the result with ``signoff run
signoff/ptrk.toml -D variant=base -j 4``. The physical plan lets a layout
enter detailed routing only without overflow. This one entered with 5,882
to find out which sign-off classes the remaining overflow leaves and how far
the router converges, since no layout since route-5 had been routed. Its
excerpts are in ``route-10/``.

Detailed routing
----------------

The router ran at eight threads with no pass limit and was stopped during
its ninth pass. A second run from the same global route at six threads gave
the same counts pass for pass, so the router's result does not depend on the
thread count. The flow now stops after pass 4 (``flow/config.mk``), which
took 1 hour 57 minutes at eight threads::

  [INFO DRT-0199]   Number of violations = 52116.     pass 0
  [INFO DRT-0199]   Number of violations = 30885.     pass 1
  [INFO DRT-0199]   Number of violations = 29878.     pass 2
  [INFO DRT-0199]   Number of violations = 13344.     pass 3
  [INFO DRT-0199]   Number of violations = 7533.      pass 4
  [INFO DRT-0199]   Number of violations = 5460.      pass 5, second run
  [INFO DRT-0199]   Number of violations = 4718.      pass 6, second run
  [INFO DRT-0199]   Number of violations = 4197.      pass 7, second run

After pass 4 the count falls by 11% to 28% a pass. Of the 7,533 left, 5,382
are shorts and 2,139 spacing faults, and 4,082 lie on met1, most of them
over ``u_state4`` and ``u_state5`` and in the middle of channel A, where
route-9b's global route overflowed.

Sign-off
--------

=================================  ================  ==============
figure                             route-5           route-10
=================================  ================  ==============
cell area after the tree (um2)     624,045           533,866
global routing overflow            47,194            5,882
router violations at the end       158,745           7,533
routing checker markers            38,204            7,485
setup WNS, ss (ns)                 -6.22             -6.38
setup TNS, ss (ns)                 -2,099            -1,648
endpoints missing setup, ss        (not kept)        1,072
setup WNS, tt / ff (ns)            -0.27 / +0.49     -1.10 / -0.11
hold, ss / tt / ff (ns)            -0.71 / -0.44     -0.27 / -0.17
                                   / -0.26           / -0.09
slew pins over, ss / tt / ff       2,562 / -- / --   2,155 / 203 / 87
capacitance pins over, ss          522               487
antenna nets                       682               693
DRC violations                     44,611            2,970
LVS shorts                         2,425             253
port-register skew, clk_core (ns)  0.556             0.547
clock slew at tt (ps)              601               169
power, workload run (mW)           131.7             116.2
static IR drop                     0.21%             0.22%
=================================  ================  ==============

Placement, macros, grid, IR, power, equiv, bench, coverage, mutants,
crossings, parasitics, corners, structure and size passed. The ``record``
check failed because ``runs/signoff.csv`` still held route-5's figures.

The setup miss at ss comes from wires, not logic depth. The worst path runs
inside the derotator's rotator (``y_minor5[14]`` to ``out_y[2]``), where an
``inv_1`` drives 386 fF (3.39 ns) and an ``or2_2`` drives 424 fF, because
the derotator is split between channel A and channel C and its nets cross
the state row between them. The capacitance misses are led by the expiry
scan's port-1 read data (``u_state4.rdata1[23]_reg/Q``, 588 fF against
102.5 fF at ss), the nets that route-9b's global route already sent over
row 2. The setup misses at tt and ff are a single scan path,
``scan_in[3]`` to ``u_burst_buf.freq0[19]_reg/SCD``, whose input crosses the
die from the west pins. Hold misses at ss are on the burst buffers' read
address (``buf_read_addr[8]`` to ``u_buf1`` ``addr1[8]``, -0.271 ns) and at
tt and ff on a scan hop into ``u_state4``'s read-data registers.

The DRC count fell from 44,611 to 2,970 (m1.2 1,695, m2.2 990, m3.2 130,
m4.2 79), and LVS now finds 253 shorts and 8,333 faults at the edges of the
1 kbyte macros (30 at the 2 kbyte ones), where wires touch the macros'
inner met1. Antennas were not repaired, since the flow repairs them only
after detailed routing, which would route the whole block again.

Own checks
----------

The scan flush passes on all nine chains (7,124 flops,
``route-10/scan-flush-final.txt``). The clock-tree script finds 8 of the 16
macro clock pins more than 0.3 ns from their wrapper's registers at ss
(``route-10/clock-tree-slow.txt``), against none with route-9b's placement
parasitics. All four pins of the burst buffers are late by 0.45 to 0.57 ns,
so the routed wires of the macro branch are longer than the placement
estimate. The clk_core port registers lie between 3.845 and 4.708 ns
(mean 4.384 ns), so the earliest is 0.539 ns ahead of the mean. The
floorplan check fails on the same three band figures as route-9b.

What follows
------------

Route-10 is the best routed database of the current RTL: it improves on
route-5 in every class except setup at ss, which stays set by the
derotator's split and the read data over row 2. The next layout needs the
three causes that route-9b left (channel A's density, the expiry scan's
read data over row 2, the derotator in channel C) and an antenna repair
after global routing, where it does not route the block again.

Not checked
-----------

The fast-corner clock-tree report was not run. No hand-off views were built
from this database.
