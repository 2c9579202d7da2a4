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

synth-10: more area out of the channel-A units
----------------------------------------------

synth-9 left the channel-A units at about 388,300 um2 of the flat netlist,
against the physical plan's budget of about 307,400 um2 at the growth
ceilings (PTRK physical plan, Budgets, Channel-A units). Nine more RTL
changes take area out of them, each as its own commit and each without a
changed bit at the ports. synth-10 is ``make synth`` on the last of them:
61,534 cells and 429,782 um2 (``flat_stat.txt``), 7,262 flops::

     61534  4.3E+05 cells
   Chip area for module '\ptrk': 429782.195200

======  ================================================================  ==========  ======  ===========
step    change                                                            flat (um2)  cells   saved (um2)
======  ================================================================  ==========  ======  ===========
before  synth-9                                                           448,129     64,369
1       holding rate taken from the restored rate                         447,988     64,319  140
2       strobe time read from the time extension's registers              446,621     64,208  1,368
3       carrier accumulator's live state from its next-symbol registers   446,437     63,968  184
4       pilot block's header flag and apply index at its last symbol      446,020     63,921  417
5       Farrow stages formed at the width of their range                  435,795     61,763  10,225
6       rotator gain stage at the width of its range                      434,759     61,602  1,036
7       unturned symbols through the output rotator's own registers       431,782     61,749  2,978
8       vectoring CORDIC at the width of its range                        431,226     61,651  556
9       apply tag from the timing accumulator, no third symbol count      429,782     61,534  1,444
======  ================================================================  ==========  ======  ===========

Each step was synthesized on its own tree with the same script. ABC maps
every flat group to its delay target and hands slack back as area, so a
small change moves the flat total by more or less than its own cells (step
1 removes 20 flops and saves 140 um2, step 2 removes 32 and saves 1,368).
The unit map (``synth-10-units.txt``) attributes them better:

==================  ========  ========  ========  ========  ========  ========
unit                cells 9   um2 9     flops 9   cells 10  um2 10    flops 10
==================  ========  ========  ========  ========  ========  ========
``u_context``       17,772    121,933   2,052     17,538    120,412   2,000
``u_farrow``        15,914    91,454    384       14,097    84,645    379
``u_output``        8,284     57,568    900       8,240     55,736    750
``u_derotator``     7,095     42,369    313       7,057     41,805    307
``u_timing_nco``    4,592     34,960    691       4,598     35,155    691
``u_pilot_corr``    4,839     28,093    359       4,579     26,678    337
``u_input``         1,041     14,754    619       1,041     14,754    619
``u_nco``           1,943     11,371    148       1,509     8,185     79
channel-A units     61,480    402,502   5,466     58,659    387,370   5,162
other units         5,017     62,041    2,100     5,017     62,041    2,100
==================  ========  ========  ========  ========  ========  ========

The channel-A units lose 15,132 um2 (3.8%) and 304 flops in the unit map.
Their share of the flat netlist (the unit areas scaled by flat over unit
total) falls from 388,280 to 370,451 um2, which is still 63,051 um2 (20.5%)
above the 307,400 um2 budget. The same rule gives synth-9 8 um2 less than
its record's 388,288 um2. At the fixed outline the starting utilization
is 47.83% at the freeze and 42.55% now (429,782 of 1,010,005 um2).

Steps 1 to 4 remove registers that held a value already held elsewhere.
``hold_rate`` was loaded with ``restore_rate`` under the same condition. The
context engine's copy of the strobe's extended time was loaded in the same
edge as the time extension's own registers, which it now reads as
``latest_time`` (zero after a core reset, where the copy was unknown, which
only the expiry scan reads and only for states that are not valid). The
carrier accumulator's ``theta`` and ``freq`` equalled ``theta_now`` and
``freq_now`` except in the cycle after a start tag, and the outgoing context
is taken at least 256 words after its burst's start. The correlator loaded
the block's header flag and apply index one cycle after its last pilot
symbol from per-symbol copies, and the context engine reads them only with
``block_valid``.

Steps 5, 6 and 8 narrow arithmetic to a range that is proved for every
input, and every product is still exact:

- Farrow. t3 + c2 and the unrounded t2 + c1 are linear in the four samples,
  so a corner of the sample range bounds them for each mu. Over all 65,536
  values of mu they stay within +-24,570 and +-27,641.25, the floors move
  t2 + c1 by less than 2, and x_0 + t1 stays within +-6,656. The stages are
  formed in 32, 32 and 30 bits instead of 34, 34 and 33, and both
  intermediates are kept in 16 bits. Most of the 10,225 um2 comes from the
  multipliers, whose partial products Yosys builds to the declared width.
- Rotator. The input is at most 8 * 2048 * sqrt 2, the gain K of twelve
  iterations is 1.64676 and each floor adds less than one LSB per axis, so
  X and Y stay within +-38,170. Iteration 11 runs in 17 bits and the
  partial sums of the gain in 22 and 23 bits.
- Vectoring CORDIC. C is at most 64 * 4096 and D at most 176,128 over the
  header and all 32,767 block positions of the pilot sequence, so after the
  gain the vectors stay within 610,600 and 410,300. x and y are held in 21
  bits and u and v in 20.

Steps 7 and 9 remove tags. The output stage no longer carries the 24-bit
symbol beside its rotator: with the new ``TURN_BIT`` parameter an unflagged
symbol rides in the low 12 bits of the X and Y registers and leaves
unchanged, at the cost of one 2-to-1 select per stage on 24 bits. The
carrier accumulator no longer counts symbols: the timing accumulator marks
the symbol at ``corr_index`` and the interpolator passes the mark with its
lead tags.

Each change was checked on top of the one before it, the same way as
synth-9's. The bench was built under a wrapping top that writes
``dec_sym`` and ``dec_flags`` in every cycle with ``dec_valid``, and the
data of every completed AHB read, inside the timing-correction margin
wrapper. For every change all eleven runs passed with synth-9's smallest
margins (32 cycles, 45 in the ppm and backpressure runs) and gave synth-9's
streams, equal in value and in cycle. The context-switch probe measured 23
cycles at worst (also in its tight case) and failed with its bound at 16.
The bench does not reach the edges of the narrowed ranges: on a copy with
t2 + c1 kept in 15 bits the bench still passes all eleven runs, and the
streams differ only in the resets run. The widths therefore rest on the
bounds above and on side-by-side harnesses of the old and new module, each
of which fails when the new width is cut by one bit:

==================  ========================================================  ===================================
module              inputs, all with equal outputs                            fails with
==================  ========================================================  ===================================
``ptrk_farrow``     40,000,000 symbols, a third with every sample at full     t2 + c1 in 15 bits: 462,848 of
                    scale and a third mixed, mu biased to its ends            1,000,000 differ
``ptrk_rotator``    50,000,000 symbols and angles, a quarter of the samples   iteration 11 in 16 bits: 52,915
                    at full scale, also with ``TURN_BIT`` 2 against the old   of 1,000,000 differ
                    stage's skid-buffer word
``ptrk_atan``       2,000,000 blocks with C and D up to the bounds, half of   u in 19 bits: 42,605 of 100,000
                    them at or within 64 of a bound                           differ
==================  ========================================================  ===================================

The range check (``make range-check``, ``tb/ptrk_range_tb.sv``) keeps the
argument for these bounds in the repository. It drives each narrowed module
at the edges of its range, compares every output bit with a wide reference
in the testbench, and fails a unit whose stimulus stays more than 64 codes
below its bound. On commit "Checks: range check of the narrowed Farrow,
rotator and vectoring stages" it passes with no difference:

==================  ================================================  ================================  ================================
module              drive                                             reached (bound)                   fails with
==================  ================================================  ================================  ================================
``ptrk_farrow``     the 16 sample corners on each channel for every   t3 + c2 24,570 (24,570),          t2 + c1 in 15 bits: 500,164 of
                    one of the 65,536 values of mu                    t2 + c1 27,642 (27,643)           1,048,576 differ
``ptrk_rotator``    both builds, the four input corners at every      X and Y 38,160 (38,170)           iteration 11 in 16 bits: 93,212
                    angle, then 65,536 turned and unturned symbols                                      of 327,680 differ
``ptrk_atan``       through ``ptrk_pilot_corr``, the header and all   D 176,087 (176,128),              u in 19 bits: 530 of 131,076
                    32,767 block positions four times, each symbol    C 262,116 (262,144)               differ
                    driven towards the largest D in one direction
==================  ================================================  ================================  ================================

The remaining codes come from the positive full-scale sample, which is one
code smaller than the negative one. The check took 41 and 49 s in two runs
from an empty build folder, 18 s of it simulation, on two threads. ``make
range-check-fault`` (52 and 59 s) builds it on a copy of the RTL with the
three cuts above, where each unit must report differences, and runs it again
with the samples at half scale, where every reach check must fail. ``make
signoff`` runs the check, and CI does not.

Two widths keep a bit that their range does not need, so a cut of one bit
there is not caught. x_0 + t1 reaches only 2,560 at the corners, the figure
that the check holds it to, because x_0 and t1 do not reach their own bounds
together. The CORDIC's x and y reach 431,641, because C is at most 262,144
in magnitude and not on each axis. On a copy with the last Farrow stage in 29
bits and x and y in 20 bits the check passes. Both widths are left as they
are.

For step 9 a wrapper kept the former count beside the bench and compared
its match with ``corr_index`` against the apply tag on all 155,322 symbols
of the eleven runs, with no difference. With its count started at 1 instead
of 0 it finds 199 differences in the switch run, 198 of them at a waiting
correction.

On the last commit ``signoff run signoff/ptrk.toml --only
lock,design,bench,coverage,mutants`` passes: the bench in 15 of 15 items,
97.4% of lines and 96.3% of branches, 27 of 30 mutants and 19 of 20
control mutants caught, with synth-9's survivors (``mutants.rst``).
``make reset-x`` passes (2,079 clk_core and 1,260 clk_fabric samples, no
control output unknown), and ``make reset-x-fault`` sees its fault fail.
Both ECO patches still apply to the changed RTL without fuzz (``make
eco-rtl``), and ``signoff run signoff/ptrk.toml -D variant=eco1 --only
lock,design,bench`` passes 16 of 16 items, as does the same run for eco12.
Verilator lints the RTL with one and with two engines with the same
warnings as synth-9's.

Timed before placement with OpenSTA as for synth-9 (the functional
constraints, worst setup endpoint of each unit at a D pin):

================  ==========  ==========  ====================================================
unit              synth-9     synth-10    synth-10's worst endpoint
================  ==========  ==========  ====================================================
``u_farrow``      +1.09 ns    +1.25 ns    ``u_channel_i.c3[14]``
``u_timing_nco``  +1.02 ns    +1.37 ns    ``offset_due[31]``
``u_derotator``   +1.29 ns    +1.60 ns    ``u_rotator.x4[15]``
``u_nco``         +1.77 ns    +2.47 ns    ``live_theta[23]`` (``theta_now``)
``u_output``      +2.71 ns    +2.44 ns    ``u_rotator.x2[14]``
``u_context``     +2.62 ns    +2.31 ns    ``u_scan.scan_beam[0]``, from ``smp_valid``
``u_input``       +3.70 ns    +3.33 ns    ``end_last_time[31]``
``u_pilot_corr``  +4.20 ns    +4.08 ns    ``u_atan.y[19]``
other units       +3.04 ns    +2.03 ns    ``u_state4.address0[4]``, from ``smp_valid``
================  ==========  ==========  ====================================================

The worst clk_core endpoint of the block moves from +1.02 to +1.25 ns. The
output stage loses 0.27 ns to the select that step 7 adds in each rotator
stage. Two paths from ``smp_valid`` (input delay 4.8 ns) through the
context engine's port-0 arbitration fall from +3.04 and +4.03 ns to +2.03
and +2.31 ns, most of it at step 2 (0.82 and 1.21 ns), which does not
change their logic. ABC maps the context engine alone with its inputs at
time zero, and after step 2 it forms the expiry scan's write grant from
port 0's select in a single ``nor3_1``, 0.99 ns on these paths. The
placement's repair sizes such gates, but the paths have not been placed.

Cuts that were looked at and not taken:

- The timing accumulator's copies of ``hold_psi`` and ``hold_rate`` (52
  flops). A strobe one or two cycles after another (a protocol error) can
  change ``hold_psi`` in the cycle before the earlier burst's first word is
  loaded, so without the copy that burst's symbols could change.
- The correlator's sums held in the CORDIC's registers (78 flops). The
  CORDIC can still iterate when the next burst's header starts after a burst
  that broke the guard, and no proof covers every order.
- ``block_mag`` and the divider in 20 bits (the CORDIC's x never exceeds
  610,600). About ten flops and two divider bits, across four modules.
- A 25-bit symbol index. It holds only while strobes keep to the
  interface's interval of 2^24 words, which the logic does not enforce.
- Skid depth and the configuration copies, as for synth-9.

Not run on synth-10: the bench on the netlists (gatesim), equivalence,
placement and anything later, coverage and mutants of the ECO variants, the
ECO scripts on a routed database, and the context-switch bound of two
engines. The side-by-side harnesses, the stream
wrapper and the apply-tag wrapper were built outside the repository and are
not part of it.
