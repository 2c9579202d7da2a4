Placement
=========

place-2: flat netlist at a 10.5 ns target
-----------------------------------------

Run place-2 took synth-3a (69,505 cells, flat) through the floorplan and
timing-driven global placement at ``PLACE_DENSITY`` 0.68. The outline came out
at 1620.12 by 1653.76 um (utilization 47.90% by the plan's definition), with
channel A 126.9 um, channel B 258.0 um and channel C 42.6 um high. Scan
replacement took 6,917 flops, and the chains after stitching held 783 to 788
flops each in clk_core and 633 in clk_fabric.

The flow's global placement report::

  tns max -5016.04
  wns max -10.66

Before placement the same netlist was 2.43 ns short at worst, so about 8 ns of
the miss is wire delay. ``scripts/path_groups.tcl`` sorts the failing
endpoints by the units at both ends (``place-2/unit-paths.txt``). The worst
groups are the update engine's reciprocal (two division steps a cycle, -10.69
ns), the input stage into the timing accumulator (-10.44 ns, 389 endpoints),
the output rotator (-8.35 ns), the carrier accumulator (-7.56 ns) and the tap
select into the interpolator (-6.91 ns).

The flops of several units lie far apart. Between the 10th and 90th
percentile, the timing accumulator's flops span 1,179 um in y along the west
edge (from the input strip in row 3 up to channel A, where the restored timing
state comes from), the carrier accumulator's 548 um, and the input stage's
flops 1,188 um in x. The 512 beam-enable and state-valid flops of the context
engine sit in channel B, and the state-macro wrappers' capture registers are
spread over their whole macro rows. The corridors between the macros are
capped at 22% density and still carry strings of cells between the channels.

The misses are set by distance more than by logic depth. What follows:

1. The deepest paths are pipelined in the RTL (tap select, interpolator,
   rotators, arctangent, multiplier and reciprocal).
2. synth-3c (8 ns target) replaces synth-3a.
3. The last stage of each scan chain is a flop beside its ``scan_out`` port,
   because the chains end anywhere in the core and the functional mode leaves
   only 2.1 ns from a chain's last flop to its port.
4. Setup repair runs after detailed placement, so that the placed figure is
   the one that the clock-tree stage starts from.

place-3: flat netlist at an 8 ns target
---------------------------------------

Run place-3 took synth-3c (80,388 cells) through the same flow with the
scan-out stages and the setup repair after detailed placement. The old RTL
was still in place. After global placement and the flow's design repair::

  global place  tns max -3164.07  wns max -5.48
  resizer       tns max -3471.93  wns max -5.40

The standard-cell area grew from 576,603 um2 after scan replacement to
720,784 um2 after the repair in global placement, which buffered the long
wires between the channels. The worst groups (``place-3/unit-paths.txt``)
were the input stage into the timing accumulator (-5.40 ns), the reciprocal
(-5.19 ns) and the tap select into the interpolator (-4.58 ns). Detailed
placement ran for more than 35 minutes without finishing and the run was
stopped.

place-4: pipelined RTL
----------------------

Run place-4 took synth-4b (pipelined RTL, flat, 7 ns target, 69,417 cells)
through the same flow::

  global place  tns max -1769.98  wns max -9.68
  resizer       tns max -1032.94  wns max -5.01

The failing endpoints fell by half, but the update engine got worse: a path
from its step register through the multiplier operand select ran down the
west corridor into channel B and back (``place-4/unit-paths.txt``, -8.32 ns
inside the engine). Flat mapping had merged gates of the engine with gates of
channel B units, and the placer put the shared gates between them. The placer
also reported that its target density of 0.68 was too low for the free area
and raised it to 0.93 in the timing-driven steps::

  [WARNING GPL-0302] Target density 0.6800 is too low for the available free area.
  [INFO GPL-0110] Timing-driven: new target density: 0.9255894

With channels A and C capped at 75% and the corridors at 22%, the cells
(613,456 um2 after the repair) had about 740,000 um2 of usable area.
Detailed placement again ran for more than 40 minutes, and the run was
stopped.

What follows for place-5:

1. Only the sample-path units (input stage, timing accumulator,
   interpolator, carrier accumulator, derotator) are mapped as one; every
   other unit is mapped on its own, so that no gate is shared across
   channels (synth-5, 69,543 cells, +1.05 ns before placement).
2. The corridor caps have a floor of 40% and channels A and C are capped at
   85%, which adds about 64,000 um2 of usable area.

place-5: mapping per channel and wider caps
-------------------------------------------

Run place-5 took synth-5 (69,543 cells, +1.05 ns before placement) with the
corridor caps at 40% and channels A and C at 85%. The outline came out at
1620.12 by 1667.36 um (utilization 47.82% by the plan's definition, aspect
1.029). Scan replacement took 7,313 flops, and the chains held 835 to 837
flops in clk_core and 634 in clk_fabric, each with its last stage beside its
port. The placer now needed a target density of 0.73 at the start and 0.84
in the timing-driven steps, against 0.93 in place-4::

  [WARNING GPL-0302] Target density 0.6800 is too low for the available free area.
  Automatically adjusting to uniform density 0.7300.
  [INFO GPL-0110] Timing-driven: new target density: 0.83744246

  global place  tns max -1410.22  wns max -6.38
  resizer       tns max -1513.03  wns max -6.68

The update engine improved (-3.82 ns, against -5.01 in place-4), but the
paths between channels got worse (``place-5/unit-paths.txt``): the input
delay line into the timing accumulator (-6.68 ns, 109 endpoints) and the
restored state in channel A into the carrier accumulator, the interpolator
and the timing accumulator in channel B (-4.53, -4.28 and -2.04 ns). These
paths have no register between the channels, so each carries a full wire
across a macro row or along the west corridor, and the placer's result for
them changes from run to run by several nanoseconds.

Detailed placement ran for 78 minutes without finishing and was stopped.
After the resizing, 537 of the 81,574 movable cells still had their centres
inside a macro.

The placed setup target (WNS no worse than -0.6 ns) is missed. What follows:

1. A register on each path between channels: the restored state is
   registered again beside the accumulators in channel B, and the input
   delay line's last word beside the timing accumulator. Each adds a cycle
   to the context switch, which stays within 24 cycles (21 now).
2. The update engine's multiplier keeps its result in carry-save form, so
   that its final adder moves into the next stage.
3. Placement guidance that keeps each unit's cells in its channel, since the
   caps alone do not.

Global routing of place-5
-------------------------

``flow/congestion.tcl`` routed the resized database of place-5 globally, on
met1 to met4 with the flow's layer adjustments, leaving out the one net of
more than 1,000 pins (the clocks are not built yet). It ran for 38 minutes
(``place-5/global-route.txt``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1             80041        103088          128.79%            14 /  3 / 37644
  met2            166729        190069          114.00%             2 / 13 / 39457
  met3            181371        171694           94.66%            16 /  2 / 25385
  met4            114021         88139           77.30%             2 /  7 / 14610
  Total           542162        552990          102.00%            34 / 25 / 117096

The demand exceeds the supply. The report lists its first 20,000 congested
gcells, and 16,934 of them lie in the three macro rows (6,040 in row 1, 6,421 in row 2 and 4,473
in row 3), that is in the 40 um corridors between the macros and over the
macros, whose obstructions cover met1 to met4. Channel A has 1,519 of them,
channel B 1,216 and channel C 149. The cause is the traffic between the channels. It
runs through the corridors, which the plan sized for the macros' own pins,
and around the macro rows: the restored state and the corrections between
channels A and B, the input strip's delay line into channel B, and the
buffer traffic between channel B and row 3. The floorplan has to change
before routing can work: wider corridors between the state macros, or units
that exchange words every cycle placed in one channel, with the outline kept.

After place-5 the registers of item 1 went into the RTL (147 flops beside the
timing and carrier accumulators, one more cycle in the context switch, 22 at
worst). Before placement the paths from the input stage and from the holding
registers into channel B then had more than 10 ns of slack; the correction
ports from channel A still reach logic in channel B within one cycle. No
placement of that RTL has run yet.

place-6: registers into channel B
---------------------------------

Run place-6 is the CI path (``make test`` on a clean clone of commit
"RTL: register the input word and the restored state beside the
accumulators"), which ends at global placement. Synthesis gave 69,885 cells
and 476,143 um2, the outline 1620.12 by 1670.08 um (utilization 47.98%), and
scan replacement 7,460 flops in nine chains. Global placement::

  global place  tns max -840.83  wns max -6.64

The total negative slack fell from -1,410 ns (place-5) to -841 ns, and the
paths from the input stage and from channel A no longer lead the list
(``place-6/unit-paths.txt``, from ``scripts/path_groups.tcl``, which reads
-6.83 ns at worst with its own parasitic estimate). The worst group is now
inside the timing accumulator (-6.83 ns, 415 endpoints), whose cells the
placer spreads between the input strip and channel B, followed by the
interpolator's first stage and the derotator. The run stopped at global
placement, so there is no resized or routed figure for it.

Legalization with the density caps
-----------------------------------

Detailed placement had not finished in runs place-3 to place-5. On the
resized database of place-5, the legalizer finished in 5 seconds once the
density caps (partial placement blockages) were removed::

  Total cells:                   81574
  Diamond Move Success:          81574 (100.00%)
  average displacement        2.3 u
  max displacement          193.4 u

With the caps in place it had run for 35 to 78 minutes on one thread without
finishing (runs place-3 to place-5). The caps serve global placement only, so ``flow/legalize.tcl`` removes them
ahead of the first legalization, and detailed placement now takes about a
minute.

route-1: the first floorplan with the new legalization
------------------------------------------------------

Run route-1 took synth-6 (the current RTL, 69,885 cells, 476,143 um2, the
netlist of place-6) through the first floorplan with the new legalization
and the clock-tree stage. After the flow's buffering, sizing and
legalization (``3_detailed_place.rpt``)::

  tns max -906.97
  wns max -5.87

Global routing of that database by ``flow/congestion.tcl``, before the clock
tree, with the same layer adjustments as the flow
(``route-1/placed-global-route.txt``)::

  met1            152860        151029           98.80%            11 /  2 / 25100
  met2            168623        182757          108.38%             2 / 14 / 31605
  met3            182019        143527           78.85%            13 /  2 / 11378
  met4            115304         72524           62.90%             2 /  6 / 7268

The worst groups at placement (``route-1/unit-paths.txt``) are the
interpolator's first product (-5.87 ns, with cells and buffers strung up the
west corridor of row 2 to y = 1,120 um), the timing correction from the
context engine in channel A into the timing accumulator in channel B (-5.81
ns, crossing row 2 twice), the derotator (-4.33 ns) and the timing
accumulator itself (-3.74 ns).

The clock tree and the routing of route-1 are recorded in ``routing.rst``.

place-7: one channel between the state rows
-------------------------------------------

Run place-7 took the same netlist through the floorplan of R19 in
``doc/design_review.rst``: the sample path, the input stage and the output
stage join the engine in channel A between the state rows (354.6 um high),
row 2 moves south beside the buffers with a channel of 51 um between them for
the buffers' read ports, and the sample and decoder pins move to the height
of channel A. Density after the flow's buffering and sizing, by band:

==================  ==========  =========
band                route-1     place-7
==================  ==========  =========
channel A           64%         69%
channel B           75%         75%
channel C           61%         69%
row 1 corridors     29%         32%
row 2 corridors     31%         34%
==================  ==========  =========

Global routing by ``flow/congestion.tcl`` on the legalized database
(``place-7/global-route.txt``)::

  met1            151993        148674           97.82%             8 /  1 / 25502
  met2            168620        176420          104.63%             1 / 11 / 27511
  met3            181939        131704           72.39%            15 /  1 / 7201
  met4            115302         68844           59.71%             1 /  4 / 3661

==========================  ==========  =========
figure                      route-1     place-7
==========================  ==========  =========
total overflow              75,351      63,875
wire length (m)             5.54        5.41
placed WNS (ns)             -5.87       -5.50
placed TNS (ns)             -907        -2,241
==========================  ==========  =========

The overflow fell by 15% and the paths between the state channel and the
accumulators are gone from the worst list (``place-7/unit-paths.txt``: the
timing correction into the timing accumulator is -1.46 ns, the update engine
-1.96 ns). Both layouts still overflow on met1 and met2, the layers of the
cells' own pins, while met3 and met4 have room, so the remaining overflow
comes from the density inside the channels more than from the traffic
between them. The timing accumulator's own loop is now the worst group
(-5.68 ns, 383 endpoints): its cells are spread from x = 180 um to the north
margin at x = 1,180 um, and the total negative slack grew.

place-8 and place-9: the north corridors and the placer's mode
---------------------------------------------------------------

Two more runs took the same netlist and floorplan through placement, to see
whether the remaining overflow on met1 and met2 follows from the density caps
or from the placer. Run place-8 leaves the corridors of row 1 and the north
margin without caps, since no route between channels passes there. Run
place-9 does the same and places for routability instead of timing
(``GPL_ROUTABILITY_DRIVEN`` 1, ``GPL_TIMING_DRIVEN`` 0). Figures after the
flow's buffering, sizing and legalization, and from ``flow/congestion.tcl``:

========================  ==========  =========  =========
figure                    place-7     place-8    place-9
========================  ==========  =========  =========
placer's target density   0.90        0.85       0.75
wire length (m)           5.41        5.14       5.41
placed WNS (ns)           -5.50       -4.66      -11.36
placed TNS (ns)           -2,241      -1,713     -3,944
met1 usage                97.8%       95.5%      100.7%
met2 usage                104.6%      105.2%     109.4%
total overflow            63,875      65,581     74,890
========================  ==========  =========  =========

Without the caps on the north corridors the placer packs channel A less
tightly, the wires are 5% shorter and timing improves, but the overflow stays
where it was. Placement for routability at a lower target density overflows
more, with the same wire length, and misses timing by twice as much. The overflow on met1 and met2
is therefore not a matter of the caps or of the placer's mode, and the
timing-driven placement of place-7 goes on to routing (run route-2).
