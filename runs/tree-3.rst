tree-3: the designed clock tree on route-7's placement
======================================================

Run tree-3 measured tree-2's clock tree on route-7's layout and then rebuilt
it from route-7's ``3_place.odb`` and ``3_place.sdc`` with the flow's tree
step (``do-4_1_cts do-4_cts``) at 2 threads, one change a build. Each tree
was measured on its ``4_1_tree.odb``, the database written after
``flow/clock_balance.tcl`` and before the repair, in one OpenROAD session
per corner (tt_025C_1v80 and ss_100C_1v60, and ff_n40C_1v95 for the repaired
databases) with the functional constraints, propagated clocks and placement
parasitics. Port registers and macro pins come from ``scripts/clock_tree.tcl``
at slow (and fast for the repaired databases), slew and area from a measuring
script kept outside the repository, as in tree-2. The excerpts are in
``tree-3/``.

Tree-2 on route-7
-----------------

Route-7's ``4_cts.odb`` (after the repair) meets the slew and macro-pin
targets and holds clk_core's port registers within 0.5 ns, but not
clk_fabric's::

  clock      group               pins    min ns   mean ns    max ns   skew ns
  clk_core   port registers       133     4.330     4.481     4.881     0.551
  clk_fabric port registers       407     3.132     3.420     3.951     0.819
  area tree 1406 cells 31550 um2 (clkbuf_16 1130, 28277 um2), hold 476 cells 4765 um2

The latest clk_fabric registers are the register-file copies
(``u_regfile.copy_flat[404]`` to ``[413]``, 3.951 ns). The leaf split put a
``clkbuf_8`` below the builder's leaf buffers of ``u_regfile.g_copy``, in
groups of one to five registers, and clk_fabric is not balanced after the
split. On route-7 the late clk_core group of tree-2 (``u_timing_nco.slot1``)
is 0.21 ns after the target and no longer sets the worst port register. The
worst clk_core group is ``u_cdc_config.u_capture_gate`` at 0.98 ns late,
whose 37 registers span 800 by 460 um, so that the builder put the root of
the gate's own H-tree 430 um north of the gate and its registers arrive 2.3 ns
after the gate's clock pin.

The tree takes 4.25 um2 per flop (7,428 flops), above the plan's 3.65. The
builder's log shows where: of its 1,102 buffers, 686 are the H-trees below
the 128 gates, three to nine ``clkbuf_16`` for groups of 14 to 45 registers,
and the register tree has 361 leaf buffers. A leaf ``clkbuf_16`` drives
about 8.6 registers, with the builder's default clusters of at most 50 um
across and 1% of the buffer's Liberty load.

Changes
-------

======  ===========================================  ===========  =========  ============  ============  ============  ======
build   change                                       tree (um2)   tree per   slew at tt,   clk_core      clk_fabric    macro
                                                                  flop       worst, over   port regs     port regs     pins
                                                                  (um2)      150 ps        at ss (ns)    at ss (ns)    over
======  ===========================================  ===========  =========  ============  ============  ============  ======
tree-2  route-7's ``4_cts.odb``, after repair        31,550       4.25       0.132, 0      +0.400        +0.531        0
a       clk_fabric leaf nets split by copies of      31,800       4.28       0.132, 0      +0.376        +0.409        0
        their driver, branch for late gates
b       tree-2 with ``clkbuf_8`` as the builder's     30,795       4.15       0.132, 0      +0.315        +0.515        1
        sink buffer
c       a, leaf clusters up to 100 um and 10% of     27,411       3.69       0.211, 30     +0.281        +0.409        0
        the buffer's load
d       c, one ``clkbuf_16`` below every clk_core    23,708       3.19       0.235, 233    -0.258        +0.409        2
        gate with at most 64 registers
e       d, at most 16 pins in a leaf group           23,645       3.18       0.144, 0      -0.258        +0.409        2
g       e, five balance rounds after the second      --           --         --            --            --            --
        split, branch for macro pins
======  ===========================================  ===========  =========  ============  ============  ============  ======

The port-register columns give the register farthest from its clock's mean
arrival at ss, and the macro column the pins beyond 0.3 ns of their
wrappers' registers. Builds f (the branch for macro pins alone) and g were
stopped after their tree logs showed the same macro pins late by the same
amounts as build e and no branch taken, so they were not measured.

Splitting a clk_fabric leaf net by copies of its own driver, each at the
centre of its group, keeps every clk_fabric register at the builder's depth.
The register-file copies then arrive at 3.828 ns at the latest, and
clk_fabric's port registers lie within 0.41 ns of their mean (build a).

A smaller sink buffer alone (build b) saved 755 um2 only, because the
builder made smaller clusters and more H-tree levels above them, and it put
``u_state2``'s clk0 pin 0.317 ns early. It was not kept. Larger leaf
clusters (build c) brought the register tree from 416 to 233 builder
buffers, and one leaf net of 30 registers below a ``clkbuf_8`` reached
0.211 ns at tt.

Replacing the H-tree below each small gate by one ``clkbuf_16`` at the
centre of its registers (build d) removed 413 builder buffers, and the split
then divides the spread groups into local ones. It also brought the capture
group of ``u_cdc_config`` from 0.98 ns to within 0.29 ns of the target, so
the clk_core registers now span 4.00 to 5.04 ns at ss (4.29 to 5.56 ns in
tree-2). The split still gave a single ``clkbuf_8`` to dense groups (30
registers on build c's slowest net), which the count limit of build e
divides. The branch of
build a was used once (``u_pilot_corr.u_term_gate``, 0.29 ns late on a
branch from ``clkbuf_2_2__f_clk_core_root``) and in no build after the
gates' H-trees were replaced.

Results
-------

Build e is adopted in ``flow/``. Figures after the tree stage's repair, with
the typical-only SRAM views, so the macro paths are estimates
(``tree-3/arrivals.txt``, ``tree-3/clock-tree.txt``, ``tree-3/tree-log.txt``).

==================================================  ======================  ======================
figure                                              tree-2 (route-7)        tree-3 (build e)
==================================================  ======================  ======================
tree cells (um2)                                    1,406, 31,550           1,209, 23,645
``clkbuf_16`` in the tree (um2)                     1,130, 28,277           675, 16,891
tree per flop (7,428 flops, um2)                    4.25                    3.18
hold buffers (um2)                                  476, 4,765              399, 3,994
tree and hold buffers (um2)                         36,315                  27,639
cells after the tree, taps left out (um2)           566,869                 556,869
clock slew at tt, worst                             0.132 ns                0.144 ns
sinks over 150 ps at tt                             none                    none
clk_core registers at ss (ns)                       4.29 to 5.56            4.00 to 5.04
clk_core port registers from the mean, ss / ff      +0.400 / +0.152 ns      -0.258 / -0.100 ns
clk_fabric port registers from the mean, ss / ff    +0.531 / +0.211 ns      +0.411 / +0.167 ns
macro pins beyond 0.3 ns, ss / ff                   0 / 0 (largest 0.236)   2 / 0 (0.306, 0.304)
hold after repair, ss / ff (ns)                     +0.195 / +0.017         +0.112 / +0.045
setup WNS and TNS after repair (flow's report)      -2.588, -585 ns         -2.389, -615.6 ns
worst hold slack (flow's report)                    +0.038 ns               +0.045 ns
==================================================  ======================  ======================

The repair's own last lines (``tree-3/tree-log.txt``)::

  final |       3 |    1232 |      341 |     45 |   227 |    +0.4% |   -2.312 |     -406.5 |     -582.5 |    604 | u_farrow.u_channel_q.quadratic\[16\]_reg/D
  final |       0 |     399 |            0 |    +0.2% |   0.050 |   0.000 | u_context.corr_index[17]_reg/D

What is missed
--------------

- Macro pins. Two port-1 clock pins lie just beyond the 0.3 ns limit at ss,
  ``u_state0`` clk1 (0.306 ns, a port that is never selected) and
  ``u_state5`` clk1 (0.304 ns), where tree-2 had none beyond 0.236 ns, so
  ``scripts/clock_tree.tcl`` fails on build e. Their wrappers' gated
  registers now arrive earlier, and the balance leaves both pins about
  0.23 to 0.25 ns late at its end. Five balance rounds and a branch for
  macro pins from 0.15 ns late (builds f and g) did not move them, and the reason
  was not traced.
- Setup TNS after repair is 31 ns worse (-615.6 against -585 ns), while the
  WNS is 0.2 ns better. The difference was not traced.
- The capture group of ``u_cdc_config`` sets the latest clk_core registers
  (5.04 ns at ss). Its registers are spread over 800 by 460 um by the
  placement, which the tree cannot shorten.

What was not checked
--------------------

Every figure rests on placement parasitics. The tree was not routed, and
sign-off's extraction, its clock checks and its hold at ss and ff were not
run on it. Builds a to d were stopped in the repair, so their columns are
the trees before repair, and only build e was repaired to the end. The
tree-2 row of that table is after the repair, which adds no tree cells. The
measuring script is outside the repository and was not held to a failing
case. The scan flush was not run on the new tree, and only the functional
mode was timed. ``flow/clock_balance.tcl`` was not run again from the
committed copy, which is build e's script.
