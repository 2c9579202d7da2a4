Sign-off of route-3
===================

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

Worst slack
-----------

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

Results by check
----------------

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
