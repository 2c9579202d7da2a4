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

synth-9: area of the channel-A units
------------------------------------

Routes 3 to 6 of the frozen RTL did not close, because the units that trade
words with the state macros every cycle no longer fit channel A once they
grow to the clock tree (``routing.rst``). Those units are the context engine
with its update engine, the interpolator, the timing and carrier
accumulators, the derotator, the pilot correlator, the output stage and the
input stage. The next layout gives them 351,000 um2 of synthesized area at
20% growth, against their 423,075 um2 share of synth-8. Six RTL changes
after the freeze take area out of them, each as its own commit and each
without a changed bit at the ports. synth-9 is ``make synth`` on the last of
them: 64,369 cells and 448,129 um2 (``flat_stat.txt``), 7,423 flops::

     64369 4.48E+05 cells
   Chip area for module '\ptrk': 448128.540800

======  ==============================================================  ==========  ======  ===========
step    change                                                          flat (um2)  cells   saved (um2)
======  ==============================================================  ==========  ======  ===========
frozen  synth-8, frozen RTL                                             483,086     70,624
1       Farrow coefficients formed from first differences               471,022     67,847  12,064
2       one reciprocal in the engine for its three divisions            463,781     66,518  7,241
3       rotator gain applied once per axis, after iteration 11          454,007     64,811  9,774
4       symbol index counted from the start tag, not carried            451,482     65,029  2,525
5       expiry scan without the state-valid lookup                      448,614     64,601  2,868
6       one adder each for the engine's phases, frequency conversion    448,129     64,369  485
        and covariance accumulator
======  ==============================================================  ==========  ======  ===========

All six were first measured on a copy of the RTL. The per-unit areas come
from the mapping that keeps the hierarchy (``synth/units.py``,
``synth-9-units.txt``), with 8 for synth-8 and 9 for synth-9, and the flops
are counted in the same mapping:

==================  =======  =======  =======  =======  =======  =======
unit                cells 8  um2 8    flops 8  cells 9  um2 9    flops 9
==================  =======  =======  =======  =======  =======  =======
``u_context``       20,002   134,077  2,180    17,772   121,933  2,052
``u_farrow``        18,340   105,110  488      15,914   91,454   384
``u_output``        9,226    61,791   950      8,284    57,568   900
``u_derotator``     7,965    48,298   503      7,095    42,369   313
``u_timing_nco``    4,604    34,716   691      4,592    34,960   691
``u_pilot_corr``    4,839    28,093   359      4,839    28,093   359
``u_input``         1,041    14,754   619      1,041    14,754   619
``u_nco``           1,776    10,531   148      1,943    11,371   148
channel-A units     67,793   437,370  5,938    61,480   402,502  5,466
other units         5,017    62,041   2,100    5,017    62,041   2,100
==================  =======  =======  =======  =======  =======  =======

The channel-A units lose 34,868 um2 (8.0%) in the unit mapping. Their share
of the flat netlist (the unit areas scaled by flat over unit total) falls
from 423,075 to 388,288 um2, which is still 37,288 um2 (10.6%) above the
351,000 um2 budget. At 20% growth they would take about 466,000 um2 after the
tree against the 421,600 um2 that channel A holds at 72%, so the rest must
come from less growth or from a change of precision. At the fixed outline the
starting utilization is 47.83% at the freeze and 44.37% now (448,129 of
1,010,005 um2).

Change 1 writes c1, c2 and c3 in six 13-bit sample differences formed before
the base select, so the select carries differences and the c3 sums of all
four tap positions are gone. Change 2 runs the carrier sum, the magnitude and
the timing sum in turn on one divider and holds the first two quotients,
which posts the timing correction 19 cycles later. Change 3 runs iteration 11
at 18 bits ahead of the gain and forms 19898 x as 2^9 * 39 x - 70 x in two
registered partial sums, in both rotators. Change 4 drops the 26-bit index
tag from the interpolator and the derotator's rotator (the
microarchitecture's symbol tags). Change 5 lets the scan flag any beam's old
time word, valid or not, which the specification's expiry scan now says. A
state that is not valid is never restored and its next write-back replaces
the flag word. Change 6 shares an adder within each group of engine results
that post at different program steps.

Each change was checked on top of the one before it. ``signoff run
signoff/ptrk.toml -D variant=base --only lock,design,bench`` passed all
eleven runs, the context-switch probe measured 23 cycles at worst (also in
its tight case), against the bound of 24, and ``make reset-x`` passed. The
bench was also built under a wrapping top that writes ``dec_sym`` and
``dec_flags`` in every cycle with ``dec_valid`` and the data of every
completed AHB read. For every change all eleven runs gave the frozen RTL's
streams, equal in value and in cycle. The coefficient logic of change 1 gave
the old outputs on 40 million random windows over all four bases, and the gain
stage of change 3 on every x4 with every value of the y4 bits that reach its
cross term, in both directions (33,554,432 cases). Both of those harnesses
fail when one term of the new logic is altered. ``make cases-check`` finds
no difference in the eleven cases after the model's expiry scan change.

Timed before placement with OpenSTA (the functional constraints, worst
setup endpoint of each unit at a D pin), synth-9's worst clk_core endpoint is
+1.02 ns in the timing accumulator (``carry_due``), against +0.76 ns for
synth-8 on the same script. The interpolator gains 0.26 ns and the timing
accumulator 0.25 ns, and the carrier accumulator (+1.77 ns) and the context
engine (+2.62 ns) lose 0.19 and 0.14 ns.

Change 2 narrows the margin from a timing correction's post to the word that
takes it. Over the eleven runs the smallest margin falls from 51 to 32 cycles
(from 64 to 45 in the ppm and backpressure runs). The bench may not reach inside the block, so
``tb/ptrk_margin_tb.sv`` wraps it, and ``make correction-margin`` runs all
eleven runs with it. A run fails on a correction taken less than one cycle
after its post and on a symbol at the apply index that passes while a posted
correction waits. ``make correction-margin-fault`` asks for 40 cycles and
sees the switch run fail. The same change moves the last timing update of a
burst 19 cycles closer to the next context switch. The switch runs, with
bursts at the 96-cycle guard, gave identical streams, but no proof covers
every timing. The divider also forms the timing sum (P11 plus ``TIMING_R``)
two divisions later than before, so a ``TIMING_R`` transfer that reaches the
core inside that window is used by the update under way instead of the next
one. The core's cycle of use is not defined relative to the bus, and no bench
run places a write there.

Cuts named by the plan that were looked at and not taken:

- Skid depth. The 12 entries equal the read round trip (4 cycles from read
  issue to ``read_valid``, 6 through the rotator, 1 to write the slot and 1
  to load the output register), so a credit is held 11 cycles and a read
  can be issued in every cycle only with 12 entries. A smaller buffer would
  also change how many symbols leave a buffer while the decoder holds one
  more, which moves the drops of a full buffer.
- Tags. The output rotator carries the flag byte and the 24-bit symbol
  through its six stages (192 flops), because unflagged symbols leave
  unchanged and the rotator at angle 0 is not the identity (5,967,326 of the
  16,777,216 inputs come out changed). The three symbol counters (timing
  accumulator, carrier accumulator, derotator output) each compare at their
  own point in the stream.
- Configuration copies. The fabric copy in ``u_regfile`` (440 flops) serves
  AHB read-back and the core copy serves the core, without a crossing. Both
  lie outside channel A.

A change of precision was measured and not taken, since it changes output
bits and needs the model and a review first: mu rounded down to 12 bits in
the three Farrow products takes ``ptrk_farrow``, mapped alone with the steps
of ``synth/ptrk_synth.tcl``, from 91,694 to 74,000 um2 (-17,694 um2).

Coverage and mutants were run on the RTL of synth-9 with ``signoff run
signoff/ptrk.toml --only lock,design,bench,coverage,mutants``: 97.4% of lines
and 96.3% of branches, 27 of 30 mutants and 19 of 20 control mutants caught,
after the ppm case was given flat Q taps for the one new survivor
(``mutants.rst``). The eleven runs take 7.2 s together.

Not run on synth-9: the bench on the netlists (gatesim), equivalence,
placement and anything later, and the context-switch bound of two engines.
