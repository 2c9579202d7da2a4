tree-2: a designed clock tree on route-5's placed database
==========================================================

Run tree-2 replaced the builder's clk_core tree by the structure described in
the physical plan (PTRK physical plan, Clock tree) and measured both on the
same footing. Every build started from a copy of route-5's ``3_place.odb``
and ``3_place.sdc`` and ran the flow's own tree step (``do-4_1_cts``) at 3
threads, with the tree stage's repair of setup and hold in ``flow/tree.tcl``,
in 12 to 14 minutes a build.
The builder's tree is route-5's own ``4_cts.odb``. Both were measured in one
OpenROAD session per corner (tt_025C_1v80, ss_100C_1v60, ff_n40C_1v95) with
the functional constraints, scan controls free, propagated clocks and
placement parasitics. Port registers and macro pins come from
``scripts/clock_tree.tcl`` at slow and fast. The slew, arrival, hold and
area figures come from a measuring script kept outside the repository, and
the excerpts are in ``tree-2/``.

The builder's tree
------------------

The builder puts the 105 clock gates and 16 macro clock pins of clk_core on
one tree and its 3,275 free registers on another, and then balances every
gated subtree and the macro pins by delay chains. Route-5's log::

  [INFO CTS-0011]  Clock net "clk_core_root" for macros has 121 sinks.
  [INFO CTS-0011]  Clock net "clk_core_root_regs" for registers has 3275 sinks.
  [INFO CTS-0207]  Dummy loads inserted 358
  [INFO CTS-0036]  inserted 141 delay buffers

The free registers wait behind six ``delaybuf`` cells at the top of their
tree, and the clock of ``u_state1.u_sram`` passes seven in a row, so that
insertion reached 5.4 ns at ss (``tree-2/builder-path.txt``). The chains
balance the averages but not the groups. At ss the free registers arrive
between 4.89 and 5.70 ns and the gated ones between 4.50 and 6.34 ns, and 8
of the 16 macro pins lie more than 0.3 ns from their wrappers' registers.
The 5% derate on 5.4 ns of insertion costs hold on every path between
branches, so the repair inserted 1,290 hold buffers. Every tree buffer is a
``clkbuf_16``, and 712 dummy loads (7,945 um2) even out the leaf loads.
The clock slew at tt comes from leaf nets of the lowest H-tree levels, which
span up to 250 by 900 um where the macros split the channels, and from gate
subtrees whose gates the placer left up to 400 um from their registers.

Trials of the builder's options
-------------------------------

Each trial ran the builder alone on the placed database and was measured
before any repair.

=================================================  ===================================================
builder setting                                    result at ss
=================================================  ===================================================
smaller buffers and 0.22 ns characterization slew  free registers at 8.2 to 10.4 ns, slew up to 1.5 ns
no dummy loads                                     arrival ranges within 0.1 ns, 7,945 um2 less     
no insertion delay (one tree)                      gated registers 1.3 ns after the free ones on average
delay buffer derate 0                              unchanged, the chains are still inserted
``repair_clock_nets`` at 200 um after the tree     slew fixed, insertion 1.5 ns longer at tt, spread 1.7 ns
=================================================  ===================================================

Only the dummy loads were left out. The rest of the structure is built after
the builder, in ``flow/clock_balance.tcl``: the gates are first moved to the
centre of their registers (``flow/clock_root.tcl``), the chains are removed,
slow leaf nets are split into local groups of 150 um, and each group is moved
toward one target arrival by a delay cell in front of its pin or by moving its
pin up its own branch. In run tree-1, gates hung on far nets of the register
tree spread the free registers, so here a pin moves only within the gate
tree and at most to a driver 300 um away, and a group that cannot reach the
target stays late. Rebuilding every gate's subtree as one level of
``clkbuf_8`` was tried as well, and it made the largest groups 1.6 to 1.8 ns
late, because a ``sdlclkp_4`` cannot drive their spread, so the builder's
subtrees below the gates are kept.

Five builds with repair followed, each changing one thing against the one
before it after its own figures had been read.

=======  ==========================================  ========  ===========  ===========  ======  ===========  ==============
run      change                                      sinks     clk_core     clk_fabric   macro   tree + hold  hold after
                                                     over      port regs    port regs    pins    (um2)        repair, ss /
                                                     150 ps    at ss (ns)   at ss (ns)   over                 ff (ns)
=======  ==========================================  ========  ===========  ===========  ======  ===========  ==============
a        chains removed, groups balanced             273       +0.487       +0.369       0       35,390       -0.337 / -0.247
b        slow leaf nets split first                  1         +0.530       +0.859       0       38,721       -0.252 / -0.242
c        b, reach 300 um and a last split            0         +0.530       +0.859       0       39,023       -0.196 / -0.148
d        c, target at the 95th percentile, and       0         +0.454       +0.589       4       40,497       -0.193 / -0.197
         clk_fabric to its slowest group
e        c, clk_fabric left to the builder           0         +0.530       +0.524       0       39,108       -0.196 / -0.148
=======  ==========================================  ========  ===========  ===========  ======  ===========  ==============

The port-register columns give the register farthest from its clock's mean
arrival, and the macro column the pins beyond 0.3 ns at ss. Run d brought
clk_core's port registers within the limit but pushed four macro pins past
it, so run e, which keeps every macro pin within 0.2 ns, is adopted in
``flow/``. The committed script writes run e's target code for clk_core
alone, and a rebuild with it gave the same tree log, the same repaired slack
and a ``4_1_cts.odb`` with the same checksum as run e's.

Results
-------

Figures from the measuring sessions after the tree stage's repair unless a
row says otherwise, with the typical-only SRAM views, so the macro paths are
estimates (``tree-2/arrivals.txt``, ``tree-2/clock-tree.txt``,
``tree-2/tree-log.txt``).

==================================================  ======================  ======================
figure                                              builder (route-5)       tree-2 (run e)
==================================================  ======================  ======================
tree cells (um2)                                    2,023, 40,753           1,495, 33,262
hold buffers (um2)                                  1,290, 12,944           584, 5,846
tree and hold buffers (um2)                         53,697                  39,108
cells after the tree (um2)                          624,045                 608,923
growth from synthesis (483,086 um2)                 29.2%                   26.0%
clock slew at tt, worst                             0.351 ns                0.135 ns
sinks over 150 ps at tt                             290 of 8,044            none
free clk_core registers at ss (ns)                  4.89 to 5.70            4.30 to 4.94
gated clk_core registers at ss (ns)                 4.50 to 6.34            4.51 to 6.26
clk_core port registers from the mean, ss / ff      +0.578 / +0.227 ns      +0.530 / +0.214 ns
clk_fabric port registers from the mean, ss / ff    +0.137 / +0.079 ns      +0.524 / +0.216 ns
macro pins beyond 0.3 ns, ss / ff                   8 / 1                   0 / 0 (largest 0.198)
hold before repair, ss / ff (ns)                    -0.888 / -0.371         -0.825 / -0.436
hold TNS before repair, ss / ff (ns)                -120.3 / -119.6         -30.7 / -33.8
hold after repair, ss / ff (ns)                     -0.887 / -0.261         -0.196 / -0.148
setup WNS and TNS after repair (flow's report)      -2.620, -679.1 ns       -2.832, -615.5 ns
==================================================  ======================  ======================

The builder's "before repair" figures are of its tree rebuilt from the same
``3_place.odb``, which matches route-5's cell for cell. Removing the chains
brought the free registers 0.7 ns earlier and a quarter of the hold
violation before repair, so the repair inserted 584 hold buffers in place of
1,290. The repair's own last lines (``tree-2/tree-log.txt`` and route-5's
log)::

  builder  final |       0 |    1813 |      399 |     36 |   326 |    +0.5% |   -1.990 |     -602.9 |     -625.9 |    697 | u_farrow.u_channel_i.sample\[9\]_reg/D
  builder  final |       8 |    1290 |            0 |    +0.6% |  -0.367 |  -0.726 | u_pilot_corr.prev_sign_q_reg/SCD
  tree-2   final |       1 |    1718 |      374 |     34 |   314 |    +0.5% |   -2.056 |     -587.0 |     -585.5 |    621 | u_farrow.u_channel_q.sample\[8\]_reg/D
  tree-2   final |       0 |     584 |            0 |    +0.3% |  -0.218 |  -0.218 | u_farrow.tag_second[15]_reg/SCD

What is missed
--------------

- Port registers. One clk_core register (``u_timing_nco.slot1[37]``) is
  0.530 ns after the mean at ss, because its gate's group arrives 0.40 to
  0.57 ns after the target and no net early enough lies within 300 um of the
  gate. clk_fabric's port registers now reach 0.524 ns, against 0.137 ns
  with the builder's tree, because the leaf split put a ``clkbuf_8`` below
  the register-file copies (``u_regfile.g_copy``) and clk_fabric is not
  balanced again after it. Both miss the specification's 0.5 ns.
- Area. Tree and hold buffers take 39,108 um2, above the 20,000 to 30,000
  um2 planned, and growth from synthesis is 26%, not 20%. The placed
  database is already 15.6% above synthesis (558,494 um2), so the tree
  stage may add only 21,200 um2 in all. Of the 50,429 um2 it adds here, the
  tree takes 33,262 (the builder's 1,151 ``clkbuf_16`` alone 28,803), hold
  buffers 5,846 and the setup repair the rest.
- Setup after repair is 0.21 ns worse (-2.832 against -2.620 ns) and its TNS
  64 ns better. In both trees the repair ends on a Farrow input register
  (``u_farrow.u_channel_i`` and ``u_channel_q``), and the difference was not
  traced further.
- Three gated groups stay far from the target: ``u_mag_recip`` 1.05 ns,
  ``u_slot1`` 0.57 ns and ``u_regfile.g_copy[16]`` 0.52 ns late, and the
  flow log lists 48 groups beyond 80 ps, most of them 0.1 to 0.25 ns late
  after a delay cell longer than needed.

What was not checked
--------------------

Every figure rests on placement parasitics. The tree was not routed, and
sign-off's extraction, its clock checks and its hold at ss and ff were not
run on it, so the routed slew and skew are not known. The measuring
script of the sessions is outside the repository and was not held to a
failing case. The scan flush was not run on the new tree. Only the
functional mode was timed, with the scan controls free, and the shift mode's
clocks at 25 MHz were not. clk_fabric's slew figure includes the split of its
leaf nets, and its arrivals were not balanced after that split.
