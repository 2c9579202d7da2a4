eco-2: ECO 2 on the database of ECO 1
======================================

ECO 2 adds the sticky context-late flag at word address 0x114, set when a
burst buffer becomes ready before its header correction is known, readable
and cleared by writing one over AHB-Lite (``eco/eco12/eco2.patch``). Run
eco-2 applied ``flow/eco2.tcl`` with ``make eco-db VARIANT=eco12
NUM_CORES=2`` to the database of the second ECO 1 attempt
(``eco-1.rst``). The script's summary and the legalizer's lines
(``build/eco/eco12/eco.log``)::

  Total cells:                      31
  Diamond Move Success:             31 (100.00%)
  max displacement           16.9 u
  [INFO DRT-0199]   Number of violations = 130154.
  eco: 25 cells added, 9 cells moved, 88 nets rerouted, 1582 fillers replaced

Channel C has no gap as wide as a scan flop near the status handshake (6.4
um at most in rows holding an 11.5 um ``sdfrtp_1``), so the script took for
each of the two flops there the span that displaced the fewest small gates
and let the legalizer place those again. ``late_pending_reg`` and
``context_late_reg`` moved eight gates and the ``scan_in[7]`` buffer by at
most 16.9 um, and ``hold[80]_reg`` found a gap beside ``hold[79]_reg``.
The new flops joined chain 0 (908 to 910 flops, behind
``u_cdc_status.u_source.request_reg`` and ``hold[79]_reg``) and chain 8 (634
to 635, behind ``u_cdc_status.acknowledge_reg``), and the chain listing was
written again beside the database.

=====================================  ============  ============
figure                                 eco-1         eco-2
=====================================  ============  ============
cells added (this change)              109           25
existing cells moved (this change)     0             9
nets routed again (this change)        293           88
wire length, met1 to met4 (um)         3,337,964     3,346,737
router violations after the pass       129,764       130,154
router markers on the change's nets    369           164
=====================================  ============  ============

Every path through the new cells meets setup at ss in OpenROAD's
extraction (``build/eco/eco12/eco_timing.txt``), the tightest being the
AHB-Lite response registers::

  u_regfile.ahb_hreadyout_reg/D (sky130_fd_sc_hd__sdfstp_1)   21.42   20.73    0.69 (MET)
  u_cdc_status.context_late_reg/D (sky130_fd_sc_hd__sdfrtp_1)   21.90   18.71    3.19 (MET)
  u_cdc_status.late_pending_reg/D (sky130_fd_sc_hd__sdfrtp_1)   16.84   12.83    4.01 (MET)

``signoff run signoff/ptrk.toml -D variant=eco12 --only frozen,equiv,rtl
-j 2`` judged it (``build/so-eco12``)::

  FAIL  frozen       4 of 5 items passed, 298 s
          fail clock_tree: 3 changes: u_cdc_status.context_late_reg (added), u_cdc_status.late_pending_reg (added), u_cdc_status.u_source.hold[80]_reg (added)
  FAIL  equiv        5 of 6 items passed, 309 s
          fail registers: 85 of 7894 registers' next states differ from the synthesised netlist: u_context.captured_word[100]_reg, ...

The registers that differ are exactly those of the ECO 1 attempt beneath
it, so every register that ECO 2 adds or changes was proved equal to the
patched netlist. The three new sinks are what the requirements ask for
(new flops join existing clock leaves), and the ECO 2 frozen table now
lists them, with the nine displaced gates, as exceptions with that reason.
Sign-off counted 134 cells added, 9 moved and 384 nets routed again
against the base.

The database above rests on the second ECO 1 attempt, whose reset used the
wrong acceptance register. The kept run applied the same ``flow/eco2.tcl``
to the kept ECO 1 database, with the script's own command line at eight
threads, and the GDS was merged by the flow's ``do-gds`` step::

  [INFO DRT-0199]   Number of violations = 130382.
  eco: 25 cells added, 9 cells moved, 88 nets rerouted, 1582 fillers replaced

Its new paths meet setup at ss in OpenROAD's extraction, the tightest at
``u_cdc_status.late_pending_reg`` (+4.08 ns). ``signoff run
signoff/ptrk.toml -D variant=eco12 --only frozen,equiv,rtl -j 8`` judged it
against the frozen RTL with both patches::

  PASS  equiv        6 of 6 items passed, 115 s
  PASS  frozen       7 of 7 items passed, 225 s
          note: clock_tree: frozen.except allows 3 changes
          note: placement: frozen.except allows 9 changes

The ``rtl`` check of the same run could not decide, which counts as a
failure::

  ERROR rtl          0 of 1 items passed, 968 s
          error run: nothing behind [[retimed]] changed in the random cycles (u_context.corr_index[7]); check the design's clocks and each reset's level

``u_context.corr_index[7]`` is the netlist's partner of
``block_apply_index[7]``, which the configuration lists as merged by
synthesis. Its fan-out rests on the check's random runs, and in this draw
none of them moved it, while the same check passed on the ECO 1 database.
A second draw of the random runs (``--only rtl --seed 2``) passed on the
same database in 14 minutes, with 287 of 24,477 compare points resting on
its random cycles, u_context.corr_index[7] among them. The default draw,
which a sign-off run takes, still fails.

The scan flush through the chains with the new flops passed
(``scripts/scan_flush.sh`` on the kept database, 7,903 scan flops in nine
chains, chain 8 at 635)::

  scan_flush PASS: 9 chains over 4875 shift cycles

No other sign-off check has been run on either ECO database.
