eco-3: ECO 1 buffered, ECO 2 on it, and sign-off of both variants
==================================================================

Run eco-1 left ECO 1's new paths up to 21.78 ns short of setup. The cause
was wire. One ``nor2_2`` drove the reset to six select buffers, two clock
gates and the job register spread over about 450 um of channel A, the decode
gates followed the median of their pins and spread along their inputs, and
the tap on ``hold_acq`` ran from the west end of the channel to the cycle
decode. One routing pass then left detours on the new nets, such as the
0.93 pF select output behind the worst path.

The logic of the change is unchanged. ``flow/eco1.tcl`` now places every
cell where its connections are:

* the elapsed-time decode at the middle of the elapsed-time registers and
  the cycle decode at the middle of the switch-cycle registers,
* a buffer beside each register more than 100 um from its decode
  (``elapsed[5]``, ``[7]`` and ``[11]``, ``strobe_valid`` and
  ``hold_acq``),
* each selection gate beside the covariance register it feeds,
* the reset through a ``buf_8`` trunk beside the cycle decode and one
  buffer in the middle of each field (``buf_4``, and ``buf_8`` for carrier
  P12, whose registers spread furthest), each sized for its estimated load.

``flow/eco.tcl`` takes these targets and routes in three passes. The router
keeps every net with wires and, in its first three passes, routes only the
others again, so the second and third passes repair the new nets alone.
The run took 41 minutes at four threads (27 for eco-1), from a copy of
route-5's database::

  PTRK_KIT_DIR=build/flow/kit ECO_START=$BASE/6_final.odb ECO_SDC=$BASE/6_final.sdc \
    ECO_CHAINS=$BASE/scan_chains.txt ECO_CHANGE=flow/eco1.tcl ECO_OUT=build/eco/eco1-3 \
    openroad -no_init -threads 4 -exit flow/eco.tcl

  Total cells:                     115
  Diamond Move Success:            115 (100.00%)
  max displacement           27.2 u
  [INFO DRT-0199]   Number of violations = 126345.
  [INFO DRT-0199]   Number of violations = 124623.
  [INFO DRT-0199]   Number of violations = 124626.
  eco: 115 cells added, 0 cells moved, 299 nets rerouted, 7146 fillers replaced

The GDS was merged by the flow's ``do-gds`` step with the result, log,
object and report folders set to the ECO folder.

=====================================  ============  ============
figure                                 eco-1         eco-3
=====================================  ============  ============
cells added                            109           115
existing cells moved                   0             0
nets routed again                      293           299
detailed-routing passes                1             3
wire length, met1 to met4 (um)         3,338,976     3,314,412
router violations after the last pass  130,034       124,626
router markers on the change's nets    368           126
worst setup through the new cells      -21.78 ns     -3.43 ns
=====================================  ============  ============

The markers on the change's nets are those of the router's report that name
a net called ``eco1_net_*`` or ``*_eco1_enable``. In eco-3 they are 53
spacing and 73 short markers, none left for a later check (eco-1 left 187).
Read back unchanged, route-5's own wiring gives 122,851 violations and
3,303,137 um (run eco-1), so the change adds 1,775 violations and 11.3 mm of
wire, against 7,183 and 35.8 mm in eco-1.

Timing of the changed paths
---------------------------

OpenSTA read each database with its own extraction (openRCX with the flow's
rules, the base's from route-5's final report) and gave the setup slack at
ss at every endpoint that the change reaches. The worst per group:

==============================  ==========  ==========  ==========  =================
endpoints                       route-5     eco-1       eco-3       eco-3 against
                                                                    route-5, mean
==============================  ==========  ==========  ==========  =================
carrier P11, 14 registers       -2.64       -6.42       -3.43       -0.76
carrier P12, 14 registers       -2.15       -21.78      -2.61       -0.41
carrier P22, 14 registers       -1.96       -6.53       -2.81       -0.85
timing P11, 14 registers        -2.60       -6.32       -3.36       -0.68
timing P12, 14 registers        -1.92       -6.24       -2.47       -0.43
timing P22, 14 registers        -1.73       -6.68       -2.84       -1.02
job register                    +1.52       -3.97       +1.13       -0.39
clock-gate enables              +3.34       -5.59       +3.02       -0.31
==============================  ==========  ==========  ==========  =================

Over the 87 endpoints the change costs 0.68 ns on average (4.90 ns in
eco-1), and at most 1.23 ns, at ``captured_word[149]`` of timing P22. Every
worst path is now the base's own covariance update with one gate added at
its end, and no path through the reset or the decode is among them. The
worst path of eco-3 (``runs/eco-3/eco-timing.txt``)::

  u_context.block_locked_reg/CLK (sky130_fd_sc_hd__sdfxtp_4)            5.41
  _106027_/Y (sky130_fd_sc_hd__o21ai_0)                                18.80
  eco1_carrier_p11_6/X (sky130_fd_sc_hd__mux2_1)               0.76    19.55
  u_context.captured_word[78]_reg/D (sky130_fd_sc_hd__sdfxtp_1)        19.55
  slack (VIOLATED)                                                     -3.43

What remains is the delay of that gate. The 28 cross-term registers behind
an ``and2b_1`` lose 0.29 to 0.58 ns, and the 56 diagonal-entry registers
behind a ``mux2_1`` lose 0.57 to 1.23 ns. A faster gate on the late input,
such as an ``a21o`` fed with the acquisition value and its select combined
beforehand, was not tried. The hold slack of the new paths is +0.29 ns at worst at ff, and the
design's worst hold (-0.65 ns) is route-5's own.

Slew and capacitance on the changed nets, from the same extraction
(``runs/eco-3/eco-electrical.txt``)::

  u_context.elapsed[4]_reg/Q              1.50    1.66   -0.16 (VIOLATED)
  u_context.elapsed[12]_reg/Q             1.50    1.59   -0.09 (VIOLATED)
  eco1_dark_short/Y                       1.50    1.50   -0.00 (VIOLATED)
  u_context.elapsed[4]_reg/Q              0.10    0.11   -0.01 (VIOLATED)
  u_context.elapsed[12]_reg/Q             0.10    0.11   -0.01 (VIOLATED)

The two elapsed-time registers were already over the slew limit in
route-5's sign-off (1.508 and 1.514 ns, and 103.7 fF on ``elapsed[12]``),
and lie within 100 um of their decode, so they got no buffer. The
``a21oi_1`` that carries the dark-time decision about 155 um to the cycle
decode reaches the limit exactly. Both would take a buffer or a larger
gate in a further run, which was not made.

Sign-off's checks of the database
---------------------------------

``signoff run signoff/ptrk.toml -D variant=eco1 --only frozen,equiv -j 4``
judged the database against the patched frozen RTL, from a checkout of the
frozen RTL with the variant files of the current sign-off configuration::

  PASS  equiv        6 of 6 items passed, 138 s
  PASS  frozen       6 of 6 items passed, 232 s

Sign-off counted 115 cells added, none removed, resized or moved, and 299
nets routed again, the same nets as the script.

A check of the reset alone in the same extraction gave +3.49 ns as the
worst setup slack through any decode gate, tap buffer or field buffer,
so none of the paths above runs through the reset.

ECO 2 on the new database
-------------------------

``flow/eco2.tcl`` is unchanged and ran on the eco-3 database of ECO 1 with
the same command (``ECO_CHANGE=flow/eco2.tcl``, 34 minutes at four
threads), now with the three routing passes::

  Total cells:                      31
  max displacement           16.9 u
  [INFO DRT-0199]   Number of violations = 125898.
  [INFO DRT-0199]   Number of violations = 124670.
  [INFO DRT-0199]   Number of violations = 124847.
  eco: 25 cells added, 9 cells moved, 88 nets rerouted, 1582 fillers replaced

The legalizer displaced the same nine gates as in eco-2, so the frozen
table of the eco12 variant still names them.

=====================================  ============  ============
figure                                 eco-2         eco-3
=====================================  ============  ============
cells added (this change)              25            25
existing cells moved (this change)     9             9
nets routed again (this change)        88            88
wire length, met1 to met4 (um)         3,347,766     3,322,769
router violations after the last pass  130,382       124,847
router markers on the change's nets    159           20
worst setup through the new cells      +0.69 ns      +0.76 ns
=====================================  ============  ============

The eco-2 column is the kept run on the eco-1 database. Every new path meets
setup at ss, the tightest again the AHB-Lite response registers, and hold at
ff (+0.48 ns at ``late_pending_reg``). Slew and capacitance are another
matter (``runs/eco-3/eco2-electrical.txt``)::

  eco2_late_event/X                       1.50    4.56   -3.06 (VIOLATED)
  eco2_late_event/X                       0.10    0.32   -0.22 (VIOLATED)
  scan_in_buffer_7/X                      0.35    0.45   -0.10 (VIOLATED)
  u_cdc_status.u_source.hold[80]_reg/Q    0.10    0.13   -0.03 (VIOLATED)
  u_cdc_status.context_late_reg/Q         0.12    0.14   -0.03 (VIOLATED)

The ``or2_1`` that merges the two buffers' events sits in the burst-buffer
control and drives 0.32 pF to the pending register in the status handshake.
The two new flops and the displaced ``scan_in[7]`` buffer each drive a
little over their limit, and 31 pins on changed nets are over the slew
limit in all. ECO 2 gets the same treatment as ECO 1 (a buffer beside a
driver far from its loads) in a later run, which was not made.

The scan flush through the chains of the ECO 2 database passed
(``scripts/scan_flush.sh``, 7,903 scan flops in nine chains, chain 8 at
635)::

  scan_flush PASS: 9 chains over 4875 shift cycles

Whole sign-off runs
-------------------

Each variant was judged by one whole run, ``signoff run signoff/ptrk.toml
-D variant=eco1 -j 4`` on the eco-3 database of ECO 1 (56 minutes) and
``-D variant=eco12 -j 3`` on that of ECO 2 (62 minutes), from the same
checkout of the frozen RTL. The eco1 run ended::

  SIGNOFF FAIL ptrk-eco1 (not signed off): 21 passed; failed: grid, record;
  open: routing, antenna, drc, lvs, slack, clocks, electrical; not
  applicable: lock, rebuilt, levels, faults

The open checks are route-5's own, listed in signoff/pending. Two checks
failed. The grid check found the supply pins of ECO 1's new filler on no
net::

  FAIL  grid         6 of 7 items passed, 2034 s
          fail pins: 28132 supply pins are on no net of their kind (global_connect
          ties cells that were added late): ECO1_FILLER_400_2281/VGND, ...

``flow/eco.tcl`` ran its only ``global_connect`` before it placed the new
filler, a fault that eco-1 and eco-2 shared but no check had read. The
script now connects again after the filler is placed. The two databases of
this run were connected by that same ``global_connect`` in a session of
their own (28,132 pins of ECO 1's filler and 6,120 of ECO 2's, none left)
before the eco12 run and a second ``--only grid`` run of eco1, which
passed::

  PASS  grid         7 of 7 items passed, 43 s

The record check failed because ``runs/signoff.csv`` has no row for either
variant, and no run was made with ``--record``.

Against route-5's own sign-off run, the figures of eco1 are:

=======================================  ============  ============
figure (sign-off's extraction)           route-5       eco-3, eco1
=======================================  ============  ============
setup at ss_100C_1v60, mode func (ns)    -6.222        -6.220
endpoints missing setup at ss            1,201         1,203
hold at ss, tt, ff (ns)                  -0.706,       -0.706,
                                         -0.439,       -0.439,
                                         -0.258        -0.258
pins over slew, capacitance at ss        2,562, 522    2,585, 530
clk_core port-register skew at ss (ns)   0.556         0.561
router checker markers                   38,204        38,101
DRC violations (KLayout deck)            44,611        44,847
LVS shorts                               2,425         2,414
nets breaking an antenna rule            682           682
cell area (um2)                          624,045       625,096
wire length (um)                         3,303,129     3,314,412
power, workload run (mW)                 131.68        131.69
=======================================  ============  ============

At the 87 endpoints of the change, sign-off's extraction gives the same
picture as OpenROAD's: 0.70 ns lost on average, at most 1.31 ns (again at
``captured_word[149]``), and the worst of them at -3.82 ns against -3.00 ns
in route-5. Of the 23 pins newly over the slew limit, 18 lie on the nets of
the elapsed-time registers 1, 4, 12 and 13 and of the dark-time decision, and 5
on three base nets that now exceed the limit by at most 0.02 ns. The 8 newly
over the capacitance limit are the outputs of the elapsed-time registers 1,
4 and 13, the dark-time decision (48.9 fF) and four base nets. The setup miss of 1,203
endpoints, the hold, clock, routing, DRC, LVS and antenna figures are those
of route-5 within the noise of the added wire.

The eco12 run, on the ECO 2 database with its filler connected, ended::

  SIGNOFF FAIL ptrk-eco12 (not signed off): 21 passed; failed: record; open:
  rtl, routing, antenna, drc, lvs, slack, clocks, electrical; not
  applicable: lock, rebuilt, levels, faults

``equiv`` and ``frozen`` passed (140 cells added and 9 moved against the
base, 390 nets routed again), and so did the grid check. The ``rtl`` check
was again left undecided by its default draw, as in eco-2, and stays open
on its row in signoff/pending::

  OPEN  rtl          0 of 1 items passed, 3629 s
          error run: nothing behind [[retimed]] changed in the random cycles
          (u_context.corr_index[7]); check the design's clocks and each reset's level

No second draw was run on this database. Against eco1, ECO 2 adds 30 pins
over the slew limit and 10 over the capacitance limit at ss, three nets
breaking an antenna rule (685), one setup endpoint at ss and a new miss at
tt. The displaced ``scan_in[7]`` buffer now drives 0.45 pF, and the path
from ``scan_in[7]`` to the multiplier's ``product[1]_reg/SCD`` went from
+0.43 to -0.64 ns at tt_025C_1v80 (mode func), the block's worst at that
corner (route-5's was -0.27 ns from ``scan_in[3]``). The endpoints
that ECO 2's cells reach meet setup at ss in sign-off's extraction, the
tightest ``ahb_hreadyout_reg`` at +0.84 ns and ``late_pending_reg`` at
+4.08 ns.
The router's markers (38,057), the DRC count (44,674) and the LVS shorts
(2,415) stay at route-5's figures within the noise of the added wire.

Not run or not finished
-----------------------

* No ``--record`` run was made, so the record check fails in both variants
  and ``runs/signoff.csv`` holds route-5's figures only.
* The eco1 whole run judged the database before its filler was connected.
  Only the grid check was run again after the connection.
* The ``rtl`` check of eco12 was not run with a second draw on this
  database.
* The fixes named above were not made: a faster gate than ``mux2_1`` on the
  diagonal entries, buffers for the elapsed-time registers 1, 4, 12 and 13
  and the dark-time decision, and for ECO 2 a buffer on the burst-buffer
  event and the scan-in buffer that it displaces.
* The eco-1 database was not measured for slew and capacitance on its
  changed nets, so the table above has no eco-1 figure for them.
