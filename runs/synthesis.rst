Synthesis and the number of update engines
==========================================

Runs synth-1 and synth-2 (Yosys 0.69, ``synth/ptrk_synth.tcl``, cells at
ss_100C_1v60, hierarchy kept for the unit report). Cell counts leave out the
eight SRAM macros.

First synthesis
---------------

synth-1 mapped with ABC for area (``map -B 0.9``, then ``upsize`` and
``dnsize`` without a delay target), with two update engines. The context
engine and the update engine were not yet complete in that RTL.

======================  ==========  ============
unit                    cells       area (um2)
======================  ==========  ============
``u_context``           36,972
``u_farrow``            25,906
``u_output``            12,844
``u_derotator``         11,587
``u_pilot_corr``        5,858
``u_timing_nco``        4,249
``u_regfile``           2,070
whole block             106,143     633,181
======================  ==========  ============

Only these units were kept from the run's unit report. The outline of the
trial floorplan at 48% from this area was 1620.12 um by 1860.48 um.

Delay target and engine count
-----------------------------

The upsizing without a target grew every path that ABC saw as critical,
whatever its slack. On the interpolator alone (``u_farrow`` synthesized on
its own, same library), the three scripts gave:

=========================================  ======  ==========  =================
ABC script                                 cells   area (um2)  worst slack (ns)
=========================================  ======  ==========  =================
``map -B 0.9``, ``upsize``, ``dnsize``     26,010  130,000     0.00
ABC default (``abc -liberty``)             12,144  91,000      -9.55
``map -D 10500``, sizing to 10.5 ns        18,104  103,000     -0.61
=========================================  ======  ==========  =================

The slack is ABC's own estimate at the slow corner against a 10.5 ns target
(the 12.121 ns period less uncertainty, setup and clock-to-output). The third
script is now ``synth/abc.script``. synth-2 ran it on the complete RTL once
for each engine count:

===============  ===========  ==========  ============
``NUM_ENGINES``  cells        area (um2)  ``u_context`` cells
===============  ===========  ==========  ============
1                72,521       478,401     20,023
2                80,231       523,276     27,732
===============  ===========  ==========  ============

Per-unit tables: ``synth-2-one-engine-units.txt`` and
``synth-2-two-engines-units.txt`` (written by ``synth/units.py``).

``NUM_ENGINES`` is 1, because 72,521 cells is nearer the planned 38,000 than
80,231. The second engine costs 7,709 cells and 45,000 um2 of channel A. With
one engine the carrier and timing loops share it, and the context-switch
bound is 24 cycles.

The planned 38,000 cells is missed by a factor of 1.9. The largest units are
the context engine with its update engine (20,023 cells), the interpolator
(17,941 cells) and the output stage with its residual rotator (9,011 cells).
The count stays within the locked size limit, which allows 1.5 times 76,000
synthesized cells.

Flat mapping and the delay target
---------------------------------

The first global placement of synth-2 (run place-1) had a worst slack of
-14.49 ns at ss_100C_1v60, on a path from the context engine's restored timing
phase through the timing accumulator's tap select into the interpolator
(``place-1/worst-path.txt``). ABC had mapped each module alone and given each
module port the whole period, so the path was built from ripple adders in two
modules. synth-3 keeps the hierarchical mapping only for the unit table and
maps the netlist flat.

Static timing of the flat netlist before placement (OpenSTA, ss_100C_1v60,
``constraints/ptrk_func.sdc``, no wire load, reset nets not yet buffered)
still read about 3.4 ns more than ABC's own target on the worst paths, in
every unit alike. The target was lowered in two steps:

=========  ========  ==========  ====================  =======================
run        ABC -D    cells       area (um2)            worst clk_core slack
=========  ========  ==========  ====================  =======================
synth-3a   10500     69,505      462,636               -2.43 ns (CORDIC arctangent)
synth-3b   9000      74,065      483,639               -1.33 ns
synth-3c   8000      80,388      515,826               -0.76 ns (tap select into the interpolator)
=========  ========  ==========  ====================  =======================

synth-3c is the project's setting. The remaining paths before placement lie
in the tap select, the interpolator, both CORDIC rotators, the arctangent and
the update engine's multiplier, at -0.16 to -0.76 ns. They are shortened in
the RTL next, because placement will add wire delay.

Pipelined RTL
-------------

After the RTL changes of commit "RTL: deeper pipelines" (registered tap
select and first Farrow stage, five-stage rotators, one arctangent iteration a
cycle, registered multiplier operands), the flat netlist was mapped again at
three targets. Slack is the worst clk_core endpoint before placement, as
above.

=========  ========  ==========  ==========  ============================================
run        ABC -D    cells       area (um2)  worst clk_core slack
=========  ========  ==========  ==========  ============================================
synth-4a   8000      65,929      452,690     +0.44 ns (interpolator, linear stage)
synth-4b   7000      69,417      466,102     +0.84 ns (derotator, angle stage)
synth-4c   6500      72,413      481,516     +1.28 ns (interpolator, sample stage)
=========  ========  ==========  ==========  ============================================

The shorter RTL paths cost less area than the deeper mapping of the old RTL
(synth-3c, 80,388 cells). synth-4b is the project's setting: placement adds
wire delay, and a target of 6.5 ns adds another 15,000 um2 for 0.44 ns. The
per-unit table is ``synth-4-units.txt``.

Mapping per channel
-------------------

Flat mapping let ABC share gates between units that the floorplan puts in
different channels (run place-4 in ``placement.rst``). synth-5 maps the
sample-path units (input stage, timing accumulator, interpolator, carrier
accumulator, derotator) together, since the input delay line feeds the tap
select and the interpolator within one cycle, and maps every other unit on
its own, at the same 7 ns target. Mapping every unit on its own (without the
sample path merged) left the path from the input delay line into the
interpolator at -3.01 ns.

=========  ==========  ==========  ============================================
run        cells       area (um2)  worst clk_core slack before placement
=========  ==========  ==========  ============================================
synth-5    69,543      472,472     +1.05 ns (interpolator, sample stage)
=========  ==========  ==========  ============================================

synth-6: registers beside the accumulators
------------------------------------------

The RTL of commit "RTL: register the input word and the restored state beside
the accumulators" adds 147 flops beside the timing and carrier accumulators.
The same script maps it to 69,885 cells and 476,143 um2 (``flat_stat.txt``),
the netlist of runs place-6 to place-9, route-1 and route-2. The per-unit
table of this netlist gives the context engine with its update engine 19,990
cells, the interpolator 18,340 and the output stage 8,626.

synth-7 and synth-8: the last RTL changes
-----------------------------------------

synth-7 is the RTL of commit "RTL: sixth rotator stage", the netlist of run
route-3: 70,018 cells and 481,049 um2. Its placed database, timed with ideal
clocks (``route-3/unit-paths.txt``), still failed inside the derotator's
first rotation stage, the timing accumulator's loop, the interpolator and on
the path from the carrier accumulator into the derotator. The three commits
that follow restructure those paths without moving a cycle (the carrier
accumulator selects a sum computed for each outcome, the rotators decode
the angle in parallel, the timing accumulator's carry comes from registers
only, and the expiry scan's next beam is registered). All eleven bench runs
pass on the result, and the context-switch probe still measures 23 cycles at
worst. synth-8 maps this RTL, which is frozen, to 70,624 cells and
483,086 um2. The outline follows from its area (``doc/physical_plan.rst``,
Outline).

Each unit's own synthesis showed the gain more clearly than the flat netlist,
because ABC's 7 ns target hands any slack beyond it back as area: the
derotator's worst slack went from +1.93 to +2.84 ns and the carrier
accumulator's from +3.52 to +4.68 ns. On the flat netlist the paths of these
units sit between +1.1 and +2.5 ns before placement, while the placed
database of route-2 took 1.5 to 1.9 times the pre-placement delay on the
same paths.

The frozen RTL was also mapped at tighter ABC targets, to see whether the
7 ns target gives away slack that placement then lacks. Slack is the worst
clk_core endpoint before placement, reset pins left out.

=========  ========  ==========  ==========  ===============================================
run        ABC -D    cells       area (um2)  worst clk_core slack
=========  ========  ==========  ==========  ===============================================
synth-8    7000      70,624      483,086     +0.76 ns (timing accumulator, head word to due offset)
synth-8b   5000      80,057      532,021     +1.58 ns (interpolator, tap weight to sample)
synth-8c   4000      83,323      550,275     +1.58 ns (same path)
=========  ========  ==========  ==========  ===============================================

A 5 ns target buys 0.82 ns before placement for 10% more area, and 4 ns
buys nothing more. At the fixed outline synth-8b would start at 52.7%
utilization instead of 47.8%, in a layout whose global routing already
overflows on met1 and met2, so the project keeps 7 ns.
