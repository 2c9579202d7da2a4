compact-1: channel A's units placed on their own
================================================

With the units that belong in channel A spread over the whole die, their
placed register-to-register delay was 1.5 to 1.9 times the delay before
placement (route-2, ``synthesis.rst``). Run compact-1 measures the same ratio with those units held
together in channel A, to find how much slack each unit needs before
placement for the placed target of -0.6 ns at ss with ideal clocks.

Setup
-----

``make compact-timing`` runs ``scripts/compact_timing.tcl`` twice on the
floorplan database of the frozen netlist (synth-8, 70,624 cells,
483,086 um2), once in the placer's wirelength mode and once in its
timing-driven mode. The script gives every cell a unit. Registers take it from
their names, and every other cell takes the unit of the nearest register that
it feeds. The units of channel A (update engine, context engine, input stage,
timing accumulator, interpolator, carrier accumulator, derotator, pilot
correlator, output stage) and the port-0 data and capture registers of the
state wrappers come to 471,366 um2 after scan replacement. They are put in a
placement region over channel A, from which the placer keeps the other cells.
After the timing-driven placement and the buffering, 507 cells from outside
the region's group stand in it (8,123 um2), 367 of them buffers that the
buffering added.

Channel A as floorplanned holds them at 79.0%, denser than the 68 to 73% at
which it held its own wiring in route-3 and route-5. To place them near 70%,
the mirrored state row is moved 18 rows (48.96 um) south into channel B,
which leaves channel A 1,620 by 417.4 um and the units at 69.7%. Channel B's
own units are not measured, so the move costs nothing here. The placer
reported for the region::

  [INFO GPL-0015] Region area:                676173.283 um^2
  [INFO GPL-0018] Movable instances area:     529137.262 um^2
  [INFO GPL-0019] Utilization:                   78.257 %
  [INFO GPL-0023] Placement target density:       0.7900

The movable area includes the placer's own allowance for pin density. Its
first attempt stopped with ``[ERROR GPL-0301] Utilization 114.050 % exceeds
100%``, because the placer subtracts the blocked share of every density cap on
the die from a region's free area, so the script lifts all the caps.

Global placement takes the flow's settings (target density 0.68, and in the
timing-driven mode two virtual repairs that are undone). The flow's buffering
and sizing for slew and capacitance follows (``repair_design``), since the
flow's placed figure is taken after it. The design is then timed with
placement parasitics at ss_100C_1v60 with ideal clocks and
``constraints/ptrk_func.sdc`` in functional mode. The unplaced figure is the
same netlist before placement, with neither wire load nor parasitics, as in
``synthesis.rst``. Only register-to-register paths into the D pins of the
units' flops are counted. The reports are ``compact-1/wirelength.txt`` and
``compact-1/timing.txt``.

Placement compared with the spread layouts
------------------------------------------

==============================  ===========  ================  ================
figure                          route-5      compact-1,        compact-1,
                                                wirelength        timing-driven
==============================  ===========  ================  ================
placed WNS (ns), ideal clocks   -8.94        -7.44             -6.47
placed TNS (ns)                 -1,531       -1,062            -1,028
==============================  ===========  ================  ================

Route-5's figure follows detailed placement as well, which compact-1 leaves
out. After the buffering, compact-1 holds 549,177 and 549,079 um2 of standard
cells (taps left out). The timing-driven mode gains less than 1 ns over the
wirelength mode. The update engine's multiplier, where route-5 failed worst,
now passes at +0.27 ns (8.70 ns unplaced, 10.97 ns placed, a ratio of 1.26).

Ratio by unit
-------------

Each unit's worst placed path is compared with the same endpoint's worst path
before placement. The spread is that of the unit's flops between the 10th and
90th percentile in x and y after the timing-driven placement.

===================  ============  =====  ========  ========  =====  ========  =====
unit                 flop spread   cells  unplaced  placed,   ratio  placed,   ratio
                     x by y (um)          (ns)      wirelen.         timing
                                                    (ns)             (ns)
===================  ============  =====  ========  ========  =====  ========  =====
update engine        410 x 229     19     6.71      12.67     1.89   12.98     1.93
context engine       807 x 369     26     8.50      12.78     1.61   12.59     1.48
input stage          1,207 x 182   35     7.50      8.84      1.18   8.83      1.18
timing accumulator   392 x 322     33     10.49     18.73     1.78   17.97     1.71
interpolator         655 x 242     31     10.33     16.48     1.60   16.03     1.55
carrier accumulator  1,041 x 70    37     9.52      12.89     1.35   12.98     1.36
derotator            1,354 x 393   36     10.18     13.30     1.31   13.41     1.32
pilot correlator     927 x 327     24     7.12      11.17     1.57   11.11     1.56
output stage         280 x 248     28     8.75      11.62     1.36   11.61     1.33
===================  ============  =====  ========  ========  =====  ========  =====

Held in one channel, the units' long paths are still 1.2 to 1.9 times their
unplaced delay, about as much as on the spread die. In the wirelength mode at
the floorplanned 79%, the ratios were 1.15 to 2.05 in the wirelength mode
(``compact-1/wirelength-79.txt``, from an earlier version of the same script)
and 1.14 to 2.06 in the timing-driven mode (``compact-1/timing-79.txt``, WNS
-5.90 ns, TNS -1,220 ns), so neither the spread over the die nor the density
sets the ratio. The channel is 1,620 um long, and the
flops of the derotator, the carrier accumulator and the input stage still
spread over most of it. Their partners lie at both ends, the sample pins and
the path to the buffers' write side in the west and the decoder pins in the
east.

The placed paths show two causes (``report_checks -fields {fanout cap slew}``
on the timing-driven database). A register that steers many bits reaches them
through chains of ``buf_1`` that the buffering inserts for slew alone, such as
the pilot block's lock flag ahead of the covariance terms::

  Fanout     Cap    Slew   Delay    Time   Description
       4    0.02    0.37    0.86    0.86 ^ u_context.block_locked_reg/Q (sky130_fd_sc_hd__sdfxtp_1)
      10    0.04    0.33    0.54    1.41 ^ _094693_/X (sky130_fd_sc_hd__buf_2)
      10    0.05    0.87    0.86    2.26 ^ _094694_/X (sky130_fd_sc_hd__buf_1)
      10    0.05    0.94    1.03    3.30 ^ _094695_/X (sky130_fd_sc_hd__buf_1)
      10    0.07    1.23    1.26    4.55 ^ _094696_/X (sky130_fd_sc_hd__buf_1)

Buffers take 5.5 ns of the update engine's worst path, 4.2 ns of the context
engine's and 5.2 ns of the interpolator's last stage, where ``mu_sixth``
drives the multipliers of both channels. The other cause is long arithmetic
mapped to single-strength gates, each of which now drives a load of 20 to
80 fF. The carrier accumulator's path has 38 cells and no net with more than
five loads, and still goes from 9.52 to 12.98 ns.

Slack needed before placement
-----------------------------

A path with required time T (11.0 to 11.5 ns, the period less the setup
uncertainty and the flop's setup time at ss) and ratio r ends at -0.6 ns or
better when its slack before placement is at least T - (T + 0.6) / r. That
is 2.1 ns at a ratio of 1.3, 3.4 ns at 1.5 and 5.0 ns at 1.9. The table
applies each unit's timing-driven ratio to its worst placed path, and gives
the unit's worst slack before placement beside it.

=====================  =========  =========  =========  ============  =====
unit                   placed     path's     needed     unit's        met
                       slack      slack      before     worst slack
                       (ns)       before     (ns)       before
                                  (ns)                  (ns)
=====================  =========  =========  =========  ============  =====
update engine          -1.82      4.45       5.08       2.57          no
context engine         -1.55      2.53       3.17       2.68          no
input stage            +2.42      3.74       1.18       3.75          yes
timing accumulator     -6.47      1.01       4.43       0.66          no
interpolator           -4.79      0.91       3.61       0.71          no
carrier accumulator    -1.70      1.76       2.57       1.77          no
derotator              -2.14      1.08       2.25       1.05          no
pilot correlator       +0.12      4.12       3.65       4.08          yes
output stage           -0.33      2.52       2.32       2.42          yes
=====================  =========  =========  =========  ============  =====

Changes for the units that miss
-------------------------------

The context-switch probe measured 22 to 23 cycles on the frozen RTL (not run
again here) against the specification's 24, so one cycle is free.
The context engine's restore, the engine's predict, the timing accumulator,
the interpolator, the carrier accumulator and the derotator lie on it, and a
register stage in any of them costs that cycle. The output stage uses the
same rotator module as the derotator, so a rotator change is paid twice in
area. The areas are estimates, with flops at 26.3 um2 (``sdfxtp_1``) and
adders and multipliers mapped alone with ``synth/abc.script``. No change was
made or timed, since the RTL is frozen.

=====================  ===============================================  ======  ==========
unit                   smallest change                                  cycles  area (um2)
=====================  ===============================================  ======  ==========
update engine          ``recip_start`` registered beside each of the    0       100
                       three reciprocals
context engine         ``block_locked`` duplicated per load group       0       110
timing accumulator     load and pending decoded into duplicated         0       7,500
                       registers, due sum formed for each outcome of
                       the rate saturation
interpolator           fourth stage, the three multiply-adds            1       8,600
                       rebalanced over four cycles
carrier accumulator    the correction's sums registered as the          0       3,300
                       correction arrives
derotator              ``x4`` and ``y4`` duplicated for the gain and    0       2,100
                       the cross term, turn registers per coordinate
=====================  ===============================================  ======  ==========

The causes and conditions, unit by unit:

- Update engine. The job decode from the beam and enable compare drives the
  load select of three reciprocals through 5.5 ns of buffers. With the start
  registered, the header update takes one cycle more, which lies off the
  context switch, and the operands must hold for that cycle.
- Context engine. ``block_locked`` reaches the covariance terms through
  3.7 ns of buffers. The four copies must be kept apart in synthesis, which
  would otherwise merge them.
- Timing accumulator. The correction valid and ``head_start`` select the
  sources ahead of a four-operand due sum with the rate saturation inside
  it. Summing for each saturation outcome and selecting after the adders is
  what the carrier accumulator already does.
- Interpolator. Each of the three multiply-adds takes 10.3 ns before
  placement, and each ``mu`` register feeds the multipliers of both channels.
  Four stages with carry-save registers (about 300 flops in the two channels
  and the tag stage) leave about 7.5 ns each. Booth-recoded ``mu`` registered
  per channel (2,600 um2, no cycle) would save the recoding and the fanout,
  about 2 ns, short of the 2.7 ns needed.
- Carrier accumulator. ``corr_phase`` comes from the context engine into the
  loop's three- and four-operand sums. Registered with the frequency
  correction and the two saturation limits, it leaves the loop two operands,
  and the correction must then arrive a cycle before its apply index, which
  needs a bench assertion.
- Derotator. Each bit of ``y4`` feeds the shifted terms of both gain sums,
  which costs 2.8 ns in stages with eight or more loads ahead of the six-term
  sum, and stage 3 chains three iterations behind ``turn2``. The change
  applies to both rotators, so its area is counted twice.

Taken together, the zero-cycle changes and the interpolator's fourth stage
bring the context switch to 24 cycles at worst, the bound with no margin, and
add about 22,000 um2. That area adds to the reduction that channel A's units
need for their budget after the tree. The gain of each change is estimated
from the placed path, not measured.

What was not run, and the limits
--------------------------------

Neither detailed placement nor setup repair ran, and the flow's
timing-driven placement also removes the synthesized buffers first, which
this script does not, so that the unplaced and placed figures share one
netlist. The 34 cells that feed no register (ties, and buffers and inverters
in front of ports and macro pins) have no unit and are placed outside the
region. ``make compact-timing`` at two threads reproduced the one-thread
placements to the last digit, but between the two channel heights a unit's
timing-driven ratio moved by up to 0.27 (timing accumulator 1.71 and 1.46,
carrier accumulator 1.36 and 1.63), so a unit's needed slack is good to about
1 ns. The script's one check, that channel B has room for the rows, was seen
to fail at a density of 0.50 (``[ERROR FLW-0930] channel B has no room for 79
more rows in channel A``).
