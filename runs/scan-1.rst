Scan-1: the scan enable timed in shift mode
===========================================

Cause
-----

Shift mode held ``scan_en`` at 1 and func mode held it at 0 by case
analysis, so no path from the port was timed in either signed-off mode,
and its input delays constrained nothing. The only bound on it, 40 ns from
the port, stood in the branch of ``constraints/ptrk_func.sdc`` that the
flow's free scan controls select, so sign-off and the shift views never saw
it. The net reaches all 7,162 scan-enable and test-enable pins of the block.

Fix
---

Shift mode now keeps only ``scan_mode`` constant, with its reason beside
the case analysis. ``scan_en`` has 10 ns outside against clk_core and, by
``-add_delay``, against clk_fabric, so each pin is timed against its own
clock for setup and hold. The flow's 40 ns bound from the port counts the
same input delay and the setup uncertainty, so its required times equal
shift mode's (38.852 ns at the slowest core pin in both). The fabric input
delay also gives the flow the hold check into clk_fabric's flops and gates,
which the crossing's hold exception had removed.

Run
---

The netlist of HEAD was synthesized and placed with ``make place`` at four
threads on four pinned cores. Placement ended at the figure of route-19's
placement::

  worst setup slack -7.696 ns
  total negative slack -1009.9 ns

The ``scan_en`` paths were then read on ``3_place.odb`` in OpenROAD, one
corner per session, with placement parasitics and ideal clocks, under the
constraints before and after the fix. The worst setup path at ss runs
through the input buffer and 15 repeaters::

  10    0.051    0.395    0.299   10.299 ^ scan_en (in)
   1    0.016    0.061    0.608   10.908 ^ input203/X (sky130_fd_sc_hd__bufbuf_16)
 121    0.583    0.880    1.022   24.651 ^ load_slew23022/X (sky130_fd_sc_hd__buf_16)
                 0.886    0.061   24.712 ^ u_output.read_slot[2]_reg/SCE (sky130_fd_sc_hd__sdfrtp_2)
                                  38.852   data required time
                                  14.140   slack (MET)

===============================================  ===========  ============================
figure                                           before       after
===============================================  ===========  ============================
shift, setup from ``scan_en``, ss                no paths     +14.140 ns (clk_core),
                                                              +23.177 ns (clk_fabric)
shift, hold from ``scan_en``, ss                 no paths     +0.466 ns
shift, setup from ``scan_en``, ff                no paths     +23.533 ns
shift, hold from ``scan_en``, ff                 no paths     +0.129 ns
func (sign-off), paths from ``scan_en``          no paths     no paths (held low)
flow, setup from ``scan_en``, ss                 +14.140 ns   +14.140 ns
flow, hold endpoints of ``scan_en``              6,505        7,162
early run, timed endpoints                       32,902       40,064
early run, exceptions                            11           10
early run, excepted endpoints                    4,162        18,486
shift view at ss, ``scan_en`` arcs               none         setup 14.80 ns (core) and
                                                              5.96 ns (fabric), hold -0.70 ns
===============================================  ===========  ============================

Each worst hold path ends on a last chain stage (``scan_out_stage_3`` and
``scan_out_stage_8``), whose enable comes straight from the port net. Among
the repeated pins the worst hold slack is +2.16 ns at ss and +0.57 ns at ff.
The shift view was written from the placed database with the SDC's driver
and load taken off, as ``scripts/views.tcl`` does, and differs from the
view under the old constraints only in the four arcs of ``scan_en``.
``signoff run signoff/ptrk.toml --early`` on ``3_place.odb`` passes all five
checks under both constraint sets (SIGNOFF PARTIAL). The 14,324 further
excepted endpoints are the enable's paths from the other clock, which the
crossings' bound and hold exception cover.

Not checked
-----------

No tree was built and nothing was routed, so no routed database has been
signed off with the enable timed. Route-19 and its ECO databases were built
under the old constraints. From route-19's clock report (registers from
3.79 to 5.28 ns at ss, mean 4.36 ns in sign-off), the enable's hold after
the tree is estimated at about +1.2 ns on the repeated pins at ss and
+0.4 ns at ff. Shift mode now counts every register as a port register of
``scan_en``, so the port-skew item of ``clocks`` in shift mode at ss may see
about 0.92 ns against 0.8 ns (2% of 40 ns) on route-19, or pass against
1.2 ns if the macros' allowance applies. The next whole run will differ from
``runs/signoff.csv`` in the three exception figures above, which stand in
``signoff/pending`` until a run records them.
