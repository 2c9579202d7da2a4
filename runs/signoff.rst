Sign-off
========

Sign-off of route-5, rebuilt
----------------------------

Route-5 was built again from the committed files on a new machine, at the
same thread counts (4 through global routing, 10 in detailed routing). Every
stage gave route-5's figures: -8.939 ns placed, -2.620 ns after the tree,
an overflow of 47,194 and 158,745 router violations after one pass. One
``signoff run signoff/ptrk.toml -D variant=base -j 10 --record`` then judged
its final database and GDS (``route-5/signoff-rebuilt.txt``)::

  SIGNOFF OPEN ptrk-base (not signed off): 22 passed; open: routing, antenna,
  drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
  levels, faults, record

The run took 43 minutes. Every figure equals that of route-5's own
sign-off below, and ``runs/signoff.csv`` is unchanged. Gate-level
simulation of the final netlist now passes all 22 items with the bench's
fix of the reset race, so every failing item stands in signoff/pending and
the verdict is open rather than failed. The project's own checks on the
same database gave the same results: the floorplan check and the scan
flush of all nine chains pass, and the clock-tree script fails on 8 macro
clock pins at ss.

Sign-off of route-5
-------------------

The final database and GDS of route-5 (the frozen RTL, placed without the
placer's timing-driven buffers, one detailed-routing pass) were judged by
one ``signoff run signoff/ptrk.toml -D variant=base -j 10 --record``, which
ran every check in 54 minutes, the DRC deck last at 3,230 s, and wrote the
figures now in ``runs/signoff.csv`` (``route-5/signoff-summary.txt``)::

  SIGNOFF FAIL ptrk-base (not signed off): 21 passed; failed: gatesim; open:
  routing, antenna, drc, lvs, slack, clocks, electrical; not applicable:
  frozen, rebuilt, levels, faults, record

Gate-level simulation of the final netlist failed in every bench run from
the second random seed, at 74 ns::

  BENCH FAIL: ahb: outputs other than ready, OKAY and zero data during the fabric reset

The bench asserted both resets in the same time step as a clk_fabric edge,
the only inputs it did not drive a drive delay after the edge, and its AHB
checker, triggered by that edge, could sample the outputs before the block's
asynchronous reset had taken effect. Which process ran first depended on
the netlist and the seed, so the synthesized netlist and route-4's final
netlist passed. The bench now asserts the resets a drive delay after the
edge, and ``signoff run --only gatesim`` with a folder of its own then
passed all 22 items on route-5's database. The bench's figures are
unchanged (20,622 cycles in the workload run).

============  ===========  ===========  ===========  ===========
corner        setup func   hold func    setup shift  hold shift
============  ===========  ===========  ===========  ===========
ss_100C_1v60  -6.222       -0.706       +15.191      -0.706
tt_025C_1v80  -0.266       -0.439       +17.123      -0.439
ff_n40C_1v95  +0.494       -0.258       +17.835      -0.258
============  ===========  ===========  ===========  ===========

The worst paths:

- setup, func, ss: ``u_context.g_one_engine.u_engine.u_multiply.b_low[0]``
  to ``low_part[23]`` of the same multiplier, 1,201 of 16,323 endpoints
  failing by 2,099 ns in all.
- setup, func, tt: ``scan_in[3]`` to the scan input of
  ``u_timing_nco.tap_window_i[57]``, one endpoint.
- hold, every corner, both modes: ``u_state1.rdata0[3]`` to the scan input
  of ``u_state0.rdata0[30]``, a scan hop between the capture registers of
  two state macros, 21, 37 and 66 endpoints at ss, tt and ff.

==============================  ==============  ==============
figure                          route-4         route-5
==============================  ==============  ==============
setup WNS at ss (ns)            -9.164          -6.222
setup TNS at ss (ns)            -1,431          -2,099
worst hold (ns)                 -0.139          -0.706
router's markers                37,544          38,204
shorts                          42,660          29,562
DRC violations                  57,719          44,611
LVS shorts                      2,607           2,425
antenna nets                    757             682
pins over slew / cap at ss      730 / 202       2,562 / 522
port registers' skew at ss      1.016 ns        0.556 ns
clock slew at tt                717 ps          601 ps
cell area (um2)                 657,413         624,045
power, workload at tt (mW)      135.8           131.7
==============================  ==============  ==============

Route-5 has 31% fewer shorts, 23% fewer DRC violations and a worst setup
path 2.9 ns better, but more failing endpoints, hold misses on the scan
hops between the state wrappers, and three times as many pins over the
slew limit: without the placer's buffering the long nets get only the
resizer's buffers from before the tree, and no repair runs on the routed
wires. Every other check passed as in route-4 (coverage 97.4% and 96.0%,
mutants 27 of 30 and 18 of 20, IR drop 0.21%). Route-5 is the best routed
database so far.

Sign-off of route-4
-------------------

The final database and GDS of route-4 (the frozen RTL, one detailed-routing
pass) were judged by one ``signoff run signoff/ptrk.toml -D variant=base
-j 10 --record``, which ran every check and finished in 49 minutes, the DRC
deck last at 2,920 s. Its output, check by check, is in
``route-4/signoff-summary.txt``::

  SIGNOFF FAIL ptrk-base (not signed off): 22 passed; failed: record; open:
  routing, antenna, drc, lvs, slack, clocks, electrical; not applicable:
  frozen, rebuilt, levels, faults

Every failure but one stood on the pending list. The run wrote
``runs/signoff.csv``, so the pending row for the missing record no longer
covered a failure, and the command failed on that row, which was then
removed.

Extracted by the command at each corner, both modes (ns):

============  ===========  ===========  ===========  ===========
corner        setup func   hold func    setup shift  hold shift
============  ===========  ===========  ===========  ===========
ss_100C_1v60  -9.164       -0.139       +15.620      -0.139
tt_025C_1v80  -0.181       -0.124       +17.338      -0.124
ff_n40C_1v95  +0.565       -0.054       +17.989      -0.054
============  ===========  ===========  ===========  ===========

The worst paths:

- setup, func, ss: ``u_derotator.u_rotator.y2[15]`` to
  ``u_derotator.u_rotator.x3[8]``, the rotator's third stage (three dependent
  additions), 1,350 of 16,323 endpoints failing by 1,431 ns in all. The same
  stage was route-4's worst path after the tree (-4.92 ns). Its registers lie
  300 to 450 um apart, ``y2`` in the east of channel B and ``x3`` in the gap
  between the buffers, because the placer spreads the derotator from
  x = 31 to 1,181 um and from the buffers' row up into channel A.
- setup, func, tt: ``scan_in[1]`` to the scan input of
  ``u_cdc_config.config_data[1]``, one endpoint.
- setup, shift: ``u_buf0.u_sram/dout1`` to ``u_buf0.read_data``, 15.6 ns to
  spare.
- hold, ss and tt: ``u_farrow.u_channel_i.linear[13]`` to the scan input of
  ``u_context.block_eps_q[3]``, 5 and 17 endpoints.
- hold, ff: ``scan_in[0]`` to the scan input of
  ``u_derotator.u_rotator.tag1[22]``, 27 endpoints.

===========  ========  ============================================================
check        result    figure or first failure
===========  ========  ============================================================
lock         pass
design       pass
size         pass      68,344 cells, buffers and ties aside
structure    pass
bench        pass      every run, 1.0 symbol per cycle in the workload run
coverage     pass      97.4% of lines, 96.0% of branches
mutants      pass      27 of 30 and 18 of 20 caught (``mutants.rst``)
gatesim      pass      every run on the synthesized and the final netlist
equiv        pass      7,891 registers, 67 outputs and 460 macro inputs
rtl          pass      7,876 of 8,163 registers' next states proved, the rest by random runs
crossings    pass
placement    pass      legal, every cell within 13.8 um of a tap
macros       pass
grid         pass
routing      fail      37,544 markers of the router's checker and 42,660 shorts
antenna      fail      757 nets
power        pass      135.8 mW on the workload at tt_025C_1v80
ir           pass      0.21% on VDD and VSS
drc          fail      57,719 violations of 24 rules, m1.2 19,906, m2.2 15,058
lvs          fail      2,607 shorts, among them VDD with VSS; 158,596 wire contacts with the macros' inner met1
corners      pass
parasitics   pass
slack        fail      the table above
clocks       fail      clk_core port skew 1.016 ns at ss (81 of 505 registers), clock slew 717 ps at tt (202 of 7,900 pins)
electrical   fail      730 and 202 pins over the slew and capacitance limits at ss
sdc          pass
constrained  pass
exceptions   pass
goals        pass      1.0 symbol per cycle
record       fail      the pending row for the missing record, removed after this run
===========  ========  ============================================================

Against route-3 the hold misses shrank (the 1,479 hold buffers of route-4's
tree stage), setup at ss is as bad and in an earlier rotator stage, and the
port skew grew from 0.645 to 1.016 ns, set by the state macros' capture
registers (``u_state4.data0[5]`` at 6.361 ns against a mean of 5.345).

Sign-off of route-3
-------------------

The final database and GDS of route-3 (the RTL one step before the freeze,
one detailed-routing pass) were judged by ``signoff run signoff/ptrk.toml``
in six parts side by side, each with ``--only`` and a folder of its own,
because a single run would not have finished in the time left after
routing: function (design, size, bench, coverage, mutants), project (lock,
design, bench, goals and the rest), logic (gatesim, equiv, rtl, structure,
crossings, frozen), layout (placement, macros, grid, routing, antenna,
power, ir), timing (corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions) and decks (drc, lvs). Every check of the command
ran and finished, the DRC deck after 52 minutes. Structure and crossings ran again after the unread AHB-Lite inputs
and the clock-domain crossings were listed in the configuration, and rtl and
electrical after the merged registers and the macros' slew limits were.


Extracted by the command at each corner, both modes (ns):

============  ===========  ===========  ===========  ===========
corner        setup func   hold func    setup shift  hold shift
============  ===========  ===========  ===========  ===========
ss_100C_1v60  -9.842       -0.318       +16.178      -0.318
tt_025C_1v80  -0.216       -0.278       +17.671      -0.278
ff_n40C_1v95  +0.473       -0.192       +18.158      -0.192
============  ===========  ===========  ===========  ===========

The worst paths:

- setup, func, ss: ``u_derotator.u_rotator.y_cross_gain5[3]`` to
  ``out_y[5]``, the rotator's sixth stage, 1,467 of 16,163 endpoints failing
  by 2,347 ns in all. The stage had passed after the tree with placement
  parasitics, so most of the loss is in the routed wires, which detour around
  the shorts and the congested channels.
- setup, func, tt: ``scan_in[5]`` to ``u_output.dec_sym[5]`` (scan input),
  two endpoints.
- setup, shift: the burst buffers' read data, ``u_buf0.u_sram/dout1`` to
  ``u_buf0.read_data``, with 16 ns or more to spare.
- hold, ss: ``scan_in[0]`` to the scan input of
  ``u_derotator.u_rotator.y_cross_gain5[31]``, 19 endpoints.
- hold, tt and ff: ``u_state5.rdata1[16]`` to the scan input of
  ``u_output.u_rotator.tag1[9]``, 93 and 159 endpoints.


===========  ========  ============================================================
check        result    figure or first failure
===========  ========  ============================================================
lock         pass
design       pass
bench        pass      eleven runs, 1.0 symbol per cycle in the workload run
coverage     pass      lines and branches above 90%
mutants      pass      caught at 90% and 90% (``mutants.rst``)
gatesim      pass      every run on the synthesized and the final netlist
size         pass      70,010 cells in the synthesized netlist
equiv        pass      final netlist equal to the synthesized one
rtl          pass      after two merged registers were listed; 295 of 24,231 points rest on 64 random runs
structure    pass      after the unread AHB-Lite inputs were listed
crossings    pass      after the handshakes and reset synchronizers were listed
placement    pass      legal, every cell within 13.8 um of a tap
macros       pass
grid         pass
routing      fail      36,012 markers of the router's checker, 46,459 shorts, no opens
antenna      fail      770 nets
power        pass      136.6 mW on the workload at tt_025C_1v80
ir           pass      0.21% on VDD and VSS
drc          fail      55,240 violations of 25 rules, met1 spacing 20,382, met2 spacing 14,888
lvs          fail      2,648 shorts, among them VDD with VSS; 153,294 wire contacts with the macros' inner met1
corners      pass
parasitics   pass
slack        fail      the table above
clocks       fail      clk_core port skew 0.645 ns at ss, clock slew 309 ps at tt
electrical   fail      668 and 190 pins over the slew and capacitance limits at ss
sdc          pass
constrained  pass
exceptions   pass
goals        pass      1.0 symbol per cycle
record       fail      no single run has finished, so ``runs/signoff.csv`` has no row
===========  ========  ============================================================

A single ``signoff run`` over every check (``-j 8 --record``) was started
beside the parts. It repeated their results in every check that it finished
and was stopped in drc and lvs, so there is no single verdict and
``runs/signoff.csv`` has no row.
