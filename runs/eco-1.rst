eco-1: ECO 1 on route-5's database
==================================

ECO 1 resets both loops' covariances to their acquisition values in cycle 4
of a context switch when the registered elapsed time is above 2^20
(``eco/eco1/eco1.patch``). Run eco-1 applied ``flow/eco1.tcl`` to route-5's
final database with ``make eco-db VARIANT=eco1``, ``ECO_BASE`` pointing at
the build of route-5. It took three attempts, described at the end. The
script's own summary and the legalizer's lines from the third, the kept one
(``build/eco/eco1/eco.log``, four threads)::

  Total cells:                     109
  Diamond Move Success:            109 (100.00%)
  max displacement           46.9 u
  [WARNING GRT-0115] Global routing finished with congestion.
  [INFO DRT-0199]   Number of violations = 130034.
  [INFO DPL-0001] Placed 5276 filler instances.
  eco: 109 cells added, 0 cells moved, 293 nets rerouted, 5400 fillers replaced

All 109 cells found free sites with every existing cell locked. The router
kept the wires of every unchanged net, so the violation count is that of
route-5's own wiring checked again, plus those of the new wires. Of the
markers in the router's report, 368 name a net of the change, 187 of them
left for a later pass to check (``Recheck``). The run took 27 minutes at four
threads, 15 of them in the router's pin access and 8 in its pass (48, 26
and 17 minutes at two threads in the second attempt).

=================================  ==========  ==============  ==========
figure                             route-5     one buffer      eco-1
=================================  ==========  ==============  ==========
cells added                        --          1               109
existing cells moved               --          0               0
nets routed again                  --          2               293
wire length, met1 to met4 (um)     3,303,128   3,303,137       3,338,976
router violations after the pass   158,745     122,851         130,034
=================================  ==========  ==============  ==========

The one-buffer column is a test of the same script with a buffer behind
``hold_acq``, which was not kept. It shows what the router reports for
route-5's wiring when it reads it back and checks it in one pass without
rerouting it, with no ``Recheck`` markers left (route-5's own pass left
14,795). The ECO added 35.8 mm of wire and 7,183 markers over that.

Timing of the changed paths
---------------------------

The paths through the new cells miss setup by up to 21.78 ns at ss in
OpenROAD's extraction with the flow's rules (``eco-1/eco-timing.txt``). Most
of the 84 covariance registers miss by 6.4 to 8.4 ns on the engine's
covariance update, which already ends late in route-5 and now passes one
more gate. The worst is a single net::

  _109817_/Y (sky130_fd_sc_hd__o21ai_0)                        5.65
  eco1_carrier_p12_13/X (sky130_fd_sc_hd__and2b_1)            10.54
  u_context.captured_word[99]_reg/D                            2.70
  slack                                                       -21.78

The select's output runs a few microns to its register, but its net came
out of the router at 0.93 pF, a detour around the congestion that one pass
left in place. The same script in the second attempt gave that net a short
route and the reset's own net 1.06 pF instead (0.37 pF now), with the
worst path through the reset at -19.04 ns::

  u_context.hold_acq_reg/Q (sky130_fd_sc_hd__sdfrtp_1)         2.32
  eco1_cycle4_1/Y (sky130_fd_sc_hd__nor4_1)                    2.97
  eco1_not_cycle4/Y (sky130_fd_sc_hd__nand4_1)                 2.52
  eco1_dark_reset/Y (sky130_fd_sc_hd__nor2_2)                 12.83
  eco1_dark_reset_timing_p22/X (sky130_fd_sc_hd__buf_2)        7.45

The cause is wire, not logic depth. The reset reaches 84 covariance
registers, two clock gates and the job register spread over about 450 um of
channel A and is driven by one ``nor2_2``. The tap on ``hold_acq`` runs
from its register at the west end of the channel to the cycle decode in the
east and loads a ``sdfrtp_1`` with 0.21 pF, against 0.007 pF before. The
placement aims each gate at the median of its pins, which spreads a chain of
single-fanout gates over the span of its inputs. The fix has not been made
yet. It is a buffer beside every tapped register that sits away from the
others, the decode gates kept together, a two-level buffer tree for the
reset with drivers sized for the measured load, and router passes after
the first for the new nets only (the router keeps them in its incremental
mode through its third pass).

Attempts and sign-off checks
----------------------------

The first attempt wrote a SPEF that OpenSTA could not read back in full::

  [WARNING STA-1652] build/eco/eco1/6_final.spef line 1121454, pin eco1_dark_reset:567 not found.

Each new net had the name of the cell that drives it, and the reader took
the net's internal nodes for pins of that cell. The change scripts now name
their nets ``eco1_net_...`` and ``eco2_net_...``.

The second attempt gave the figures above, and ``signoff run
signoff/ptrk.toml -D variant=eco1 --only frozen,equiv,rtl -j 2`` judged it
(``build/so-eco1``)::

  PASS  frozen       5 of 5 items passed, 309 s
  FAIL  equiv        5 of 6 items passed, 330 s
          fail registers: 85 of 7891 registers' next states differ from the synthesised netlist: u_context.captured_word[100]_reg, ...

The 84 covariance registers and the covariance job register differed,
every register that the reset reaches. The script had taken
``switch_accept`` from ``strobe_accept_reg``, on the reading that synthesis
had merged the two. It had not: ``strobe_accept`` takes the acceptance in
every cycle, while ``switch_accept`` takes it only with a strobe and keeps
it, exactly like ``burst_live``, into which synthesis merged it. The third
attempt takes ``burst_live_reg``.

The third attempt, the database kept, was judged by ``signoff run
signoff/ptrk.toml -D variant=eco1 --only frozen,equiv,rtl -j 4``, with the
frozen table now holding the placement of every base cell too
(``build/so-eco1``)::

  PASS  equiv        6 of 6 items passed, 132 s
  PASS  frozen       6 of 6 items passed, 254 s
  PASS  rtl          7 of 7 items passed, 1041 s
          note: not a full proof: 289 of 24468 compare points rest on 20000 random cycles (u_context.corr_index[7], u_context.g_one_engine.u_engine.accumulator[24], ...)

Sign-off counted 109 cells added, none removed, resized or moved, and 293
nets routed again. The points left to random cycles are the engine's
multiplier and accumulator and the merged ``corr_index[7]``, none of them
reached by the change. No other check of the sign-off ran on this database,
and neither did the scan flush (the change adds no flop and leaves the chain
listing as it was). Its routing, DRC and LVS checks would fail on route-5's
own shorts in any case.
