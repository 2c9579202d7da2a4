# Swallowtail-PTRK

PTRK is the beam-hopping phase and timing tracker of a DVB-S2X terminal
demodulator. At each burst start it restores the beam's carrier and timing
state from on-chip memory, predicts it across the dark time, and re-times and
derotates the burst at one symbol per cycle from two samples per symbol. The
header pilots refine the state while the leading symbols wait in a burst
buffer, later pilot blocks keep refining it, and the state is written back at
the end of the burst. The block is built in sky130 (sky130_fd_sc_hd) at
82.5 MHz as one flat level, `ptrk`, with six 256x32 state macros and two
512x32 burst-buffer macros, and one update engine (`NUM_ENGINES` = 1).

![layout](runs/layout.png)

Run route-19 after detailed routing, with the signal wires drawn
(`scripts/layout_image.tcl`, as `make image` runs it). Channel A holds the
engines and the whole sample path between the two state rows, the mirrored
state row stands above the burst buffers with channel B between them, and
the register file runs along the south edge. The few wires left over
`u_state4` are repeated nets from the gap between the burst buffers to the
output stage.

The block is not signed off. Every miss is listed in `signoff/pending`
with its figure and cause, and global routing closure has been missed by
seven attempts: routes 3 to 6, route-7, route-8, route-9b, routes 11 to 13,
route-19 and, for the repaired RTL, route-21.

The RTL at HEAD carries five repairs of the function and times the scan
enable in shift mode (RTL freeze and changes after it). Its first layout,
run route-21, overflows by 5,776 in its global route, against route-19's
2,454, and was stopped after five detailed-routing passes at 17,936
router violations, when the `rtl` check on its placement showed a register
that duplicated another (run eco-7). Route-22 placed the RTL without it
and overflows by 6,315 in its global route, with setup at -3.13 ns after
the repair there. It has not been routed in detail, so no routed database
of the repaired RTL exists (`runs/route-21.rst`). Route-19, release-7 and
eco-6 are of the RTL of commit 3c554c1, and every layout figure below is
theirs unless it names route-21. The ECO scripts (`flow/eco1.tcl`,
`flow/eco2.tcl`) were rewritten for the repaired RTL, and their netlists
pass `equiv` against their patched RTL on route-21's placement (run eco-7).

The base is route-19: the RTL of commit 3c554c1, whose expiry scan reads through
port 0 of the state macros, in route-8's floorplan, with the slew and
capacitance repair on the global route's estimates and twenty
detailed-routing passes. Moving the scan off port 1 took its 64 read-data
wires off `u_state4` and `u_state5` and cut the global routing overflow
from 5,882 to 2,454. Route-19 came to 191 routing markers, 333 DRC
violations and 13 LVS shorts in sign-off, and setup at ss to -2.59 ns
(SIGNOFF OPEN, 22 passed). A clean checkout rebuilt it in run release-7
(`runs/release-7.rst`), byte for byte through the global route. ECO 1 and
ECO 2 ran on it in run eco-6 (`runs/eco-6.rst`), and `make views` built
the views of all three databases there.

Release 1.1 is commit 1a3d07c, whose `make -k -j 4 signoff` from a clean
checkout built route-16 and both ECOs on it in 164 minutes (run release-5),
and release 1.0 is commit 88c1249 on route-10 (run release-3). Their
figures are in `runs/`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, ss_100C_1v60 | met at sign-off; WNS no worse than -0.6 ns placed | -2.59 ns at sign-off, 791 endpoints, met at tt (route-19, release-7); eco1 -3.98 ns and eco12 -3.98 ns, 844 endpoints, on ECO 1's comparison (eco-6); -3.54 ns (route-17); -6.38 ns in release 1.0 (release-3); -0.97 ns after the tree, -7.70 ns placed (route-19); for the repaired RTL -3.74 ns after the repair at global route, -1.63 ns after the tree, -8.96 ns placed (route-21) | route-19, release-7, eco-6, route-17, release-3, route-21 |
| hold, every corner | no violation | -0.294 ns at ss, -0.155 ns at tt, -0.111 ns at ff at sign-off (route-19); -0.251, -0.165 and -0.086 ns (route-17); eco1 -0.290 ns and eco12 -0.289 ns at ss (eco-6); +0.037 ns after the tree's repair (route-19) | route-19, route-17, eco-6 |
| symbols per cycle, workload run | 1.0 | 1.0 in every variant | route-19, eco-6 |
| context switch, strobe to first derotated symbol | 24 cycles (one engine) | 23 at worst, in every variant | context-switch probe, route-19, eco-6 |
| standard cells | about 38,000 | 67,537 synthesized at HEAD, against 63,568 for route-19's RTL with the same Yosys; 61,552 in route-19's own synthesis (70,616 at the freeze) | synth-11, route-19 (synth-8) |
| utilization at the start | 48% | 47.83% at the freeze, 46.87% for HEAD's synthesis (473,435 um2), 42.51% in route-19, in the frozen outline | synth-8, synth-11, route-19 |
| die area | 2,793,074 um2 at most (outline of the freeze) | 2,793,074 um2 | route-5, route-7 |
| aspect ratio | at most 1.4 | 1.04 | frozen outline |
| mutants caught (all, control logic) | 85%, 70% | 90% (27 of 30), 95% (19 of 20) at HEAD and for route-19's RTL | HEAD's RTL, route-19's RTL (`runs/mutants.rst`) |
| line and branch coverage | 90% | passes at HEAD; 97.4%, 96.3% for route-19's RTL | HEAD's RTL, route-19's RTL |
| global routing overflow | none | 5,776 for the repaired RTL, 2,859 of the listed overflow in channel A (route-21); 2,454 after the tree, 1,497 of the listed overflow in channel A (route-19); 5,882 (route-9b to route-17), 7,277 in route-12, 9,698 in route-8, 27,743 in route-7, 47,194 in route-5 | route-21, route-19, route-9b, route-12, route-8, route-7, route-5 |
| detailed routing | no violation | 193 violations after twenty passes and 191 markers in sign-off's check (route-19); eco1 1,284 and eco12 965 markers (eco-6); 1,970 markers (route-17); 7,485 after five passes (route-10, release 1.0) | route-19, eco-6, route-17, release-3 |
| antennas | no violation | 579 nets (route-19); eco1 594, eco12 601 (eco-6); 684 (route-17), not repaired (repair after global routing failed while it overflows, antenna-1); 74 after a repair on the routed database, which left 26,971 router violations (antenna-2) | route-19, eco-6, route-17, antenna-1, antenna-2 |
| port registers' skew | 0.5 ns | clk_core 0.638 ns at ss at sign-off, 13 of 507 registers (route-19); 0.638 ns in eco1 and eco12 (eco-6); 0.548 ns (route-17); clk_core 0.363 ns and clk_fabric 0.167 ns from their mean at ss with placement parasitics (route-9b) | route-19, eco-6, route-17, route-9b |
| clock slew | 150 ps at tt | 179 ps at sign-off, 82 of 7,038 clock pins over (route-19); the same in eco-6; 170 ps in route-17; 144 ps with placement parasitics (tree-3) | route-19, eco-6, route-17, tree-3 |
| slew and capacitance | Liberty's and the SDC's limits | 751 and 169 pins over at ss, worst 6.52 ns and 358.8 fF on one net (route-19); eco1 880 and 184, eco12 888 and 187, worst capacitance ECO 1's own at 935 fF (eco-6); 819 and 200 (route-17) | route-19, eco-6, route-17 |
| macro clock pins against their wrapper's registers | balanced (own bound 0.3 ns) | 4 of 10 pins beyond 0.3 ns at ss on the routed database, the burst buffers' (route-19); the same in eco-6, none beyond 0.3 ns at ff (route-19, eco-6); 8 of 16 in route-17; none beyond 0.3 ns at ss with placement parasitics (route-9b) | route-19, eco-6, route-17, route-9b |
| cell area by band after the tree | channel A 72%, west strip 60%, channels B and C 40% | 74.7%, 58.1%, 23.3% on the final database | route-19 |
| `scan_en` in shift mode, setup and hold | 10 ns outside, 29.64 ns inside on clk_core and 29.4 ns on clk_fabric | setup +14.14 ns at ss, hold +0.47 ns at ss and +0.13 ns at ff, placed with ideal clocks; not yet judged by sign-off on a routed database | scan-1 |
| scan flush, all nine chains | no lost or stuck bit | passes on the final database of every variant | route-19, release-7, eco-6 |
| static IR drop | 3% per rail | 0.20% (route-19); passes in eco-6; 0.22% in route-17 | route-19, eco-6, route-17 |
| power, workload run | (none) | 105.8 mW (route-19), 105.9 mW in eco1 and eco12 (eco-6); 116.4 mW in route-17 | route-19, eco-6, route-17 |
| LVS | clean | 13 shorts in the extracted netlist, VDD with VSS among them, and 44 wires touching a macro's inner met1 (route-19); eco1 53 and eco12 36 shorts (eco-6); 8 shorts and 10,339 such places (route-17) | route-19, eco-6, route-17 |
| DRC | no violation | 333 violations, nearly all met1 spacing (route-19); eco1 593, eco12 525 (eco-6); 1,622 (route-17); 2,970 in release 1.0 (release-3) | route-19, eco-6, route-17, release-3 |

Figures from synthesis, placement and the tree use the SRAMs' typical-only
timing view with a 10% derate, so the macro paths are estimates. Placed
figures come from the flow's estimated parasitics with ideal clocks, the tree
figures from placement parasitics with propagated clocks, and the sign-off
figures from the command's own extraction of the routed layout. Route-5's
figures are of the RTL as frozen, and route-7's and tree-2's of later
commits, so no row mixes one layout's figures into another's.
`runs/README.rst` holds the table of all runs and the record of each,
`runs/signoff.rst` the sign-off runs, and `runs/signoff.csv` the figures of
route-19 and the two ECO databases of eco-6.

## RTL freeze and changes after it

The RTL was frozen at commit "RTL: expiry scan's next beam registered, off
the smp_valid path", and the outline with it: a core of 1,620.12 by
1,680.96 um in a die of 1,640.36 by 1,702.72 um, with a starting utilization
of 47.83% for the frozen netlist (synth-8, `doc/physical_plan.rst`). Routes 4
to 6 are of the frozen RTL and outline.

Routes 3 to 6 showed that the units that trade words with the state macros
every cycle no longer fit channel A once they grow to the clock tree
(`runs/routing.rst`). Six RTL changes after the freeze therefore take area out
of them without changing any output bit: Farrow coefficients from sample
differences, one shared reciprocal in the engine, the rotators' gain applied
once, a counted symbol index, an expiry scan without the state-valid lookup,
and shared adders for the engine's results (synth-9, `runs/synthesis.rst`).
Nine more take out registers that held a value already held elsewhere,
tags carried through pipelines, and arithmetic wider than its range, which a
range check of its own drives to its bounds (synth-10: 429,782 um2 and 61,534
cells against 483,086 and 70,616 at the freeze). Each change was checked
against the output streams of the RTL before it in all eleven bench runs, and
the context switch stays at 23 cycles. The outline stays as
frozen. The physical plan was revised for the next layout and reviewed twice
(`doc/physical_plan.rst`, rows V1 to V19 of `doc/design_review.rst`).

Five repairs after route-19 change the function where the documents and
the design disagreed: covariance entries 11 and 12 at 22 bits, stored in
14 bits as exponent and mantissa, so that ordinary dark times no longer
saturate entry 11; the sum reciprocals kept current in the background, so
that one engine's update of both loops fits the 96-cycle guard; an enable
write in the strobe's cycle taken after the strobe in every decision; a
burst ended by an ignored strobe read out like any other; and two context
switches in flight, so that a burst of a few words keeps its own restore
and predict (rows R20 to R24 of `doc/design_review.rst`). The ECO 1 patch
carries the new covariance widths. Cycle 2 of a switch is then taken from
`strobe_accept`, because a second register that held the same value was
merged into it by synthesis and sign-off's `rtl` check failed on the pair
(run eco-7). Synthesis on this machine gives 67,537
cells and 473,435 um2 against 63,568 and 444,719 for the RTL before them,
and the context switch stays at 23 cycles at worst.

A later change moved the expiry scan's reads from port 1 of `u_state4` and
`u_state5` to port 0, in cycles that no strobe read or write-back takes,
because the port-1 read data left the mirrored row on its south edge and
crossed both macros to the scan in channel A (run route-19). Port 1 of every
state macro is now tied off, its clock too, so the tree has 10 macro clock
pins instead of 16. Synthesis gives 61,552 cells and 429,382 um2, the bench
outputs are unchanged, and the context switch stays at 23 cycles. The change
was reviewed in the same way (rows V20 to V25).

## Late changes

ECO 1 (dark-time reset of the covariances) and ECO 2 (context-late flag)
are patches in `eco/` that make applies to a copy of the RTL, bench and
cases, and three sign-off variants (`-D variant=base|eco1|eco12`) judge the
base design and the two patched ones. The patched copies pass the bench,
coverage and mutants (`runs/eco.rst`).

Each ECO is a script on the routed database (`flow/eco1.tcl`,
`flow/eco2.tcl`, run by `flow/eco.tcl` through `make eco-db`), which inserts
its cells in free sites with every existing cell locked, hangs new flops on
a neighbour's clock leaf and scan chain, routes the changed nets in five
incremental passes and extracts the result. The scripts follow the
repaired RTL since run eco-7: ECO 1 decodes the dark time of both restore
banks, resets the 22-bit covariance entries and yields to a restore of
the other switch in flight, and ECO 2 counts a burst ended by `burst_end`
as ready. On route-21's placement ECO 1 adds 197 cells and ECO 2 26, both
netlists pass `equiv`, and gate-level simulation of the ECO 1 netlist
passes every bench run (run eco-7). The figures below are of the earlier
scripts. On route-19 ECO 1 added 162
cells and ECO 2 26 more, and neither moved an existing cell (run eco-6).
Both variants passed `equiv` against their patched RTL, `rtl` against it,
and `frozen` against the base, and came to SIGNOFF OPEN with the base's
seven classes open (eco12 once its stale `rtl` row was removed). ECO 1's
dark-time comparison now sets their worst setup path at ss (-3.98 ns
against the base's -2.59). Their five routing passes leave 1,284 and 965
markers against the base's 191, most of them on ECO 1's own nets in
channel A (`runs/eco-6.rst`).

`make views` built the hand-off views of route-19 and both ECO databases
(run views-5 in `runs/eco-6.rst`). The pins and pin order are the same in
all three, and the integration notes give the arcs, the budgets read
against them and what ECO 1 and ECO 2 change at the boundary
(`doc/integration.rst`).

## Status

Open, with the figures above:

- Routing closure. Six attempts have missed a global route without
  overflow: routes 3 to 6 (47,194 at best), route-7 (27,743), route-8
  (9,698), route-9b, with synth-10's RTL, at 5,882, routes 11 to 13
  (7,277 at best), and route-19, with the expiry scan on port 0, at 2,454.
  In route-19 what is left is channel A's own overflow (1,497 of the
  listed 2,310), at 74.7% against its 72% cap, and four repeated nets
  over `u_state4`. In route-9b the overflow was channel A's own (1,410),
  at 73.7%, the expiry scan's read data over row 2, and the derotator's
  cells that placement pulls into channel C. Route-9's
  placement regions failed in legalization. Routes 11 to 13 fixed the
  registers at the row crossings for global placement: the read data left
  the macros and the derotator stayed in channel A, but the stretch moved
  to the next register chain between channel A and the macros' pins, and
  the repair buffers on those long nets became the largest class over the
  macros (`runs/route-11.rst`). The physical plan's budget for channel A's
  units is about 307,400 um2 synthesized, against about 370,500 um2 in
  synth-10. Route-19, with the slew and capacitance repair on the global
  route's estimates and twenty detailed-routing passes, is the best routed
  database. Three quarters of channel A's overflow in route-19 lies on
  nets of the context engine, whose wiring is the densest of the band at
  x = 700 to 1,200 um. A density cap over that stretch (route-20) raised
  the overflow to 7,329 and is not taken (`runs/route-19.rst`).
- Detailed routing of the base still leaves 193 violations after twenty
  passes (route-19), against 1,871 in route-17, whose violations lay
  nearly all over `u_state4` and `u_state5`. Ten passes left 3,603
  (route-16). A second
  detailed route on the routed database first raises the router's count
  to 5,824 and ends above where it began (passes-1), so the flow takes its
  twenty passes in one detailed route.
- ECO 1's routing. Its five passes leave the router's count at 9,781
  against the base's 193, and ECO 2's five passes over that result bring it
  to 1,022, so ECO 1 needs more passes. Its buffered acquisition values
  still detour round channel A's congestion, the buffer of one `p11` bit
  driving 935 fF against its 353 fF limit, and its dark-time comparison
  now sets the ECO variants' worst setup path (-3.98 ns, eco-6).
- A clean checkout has rebuilt the base byte for byte (release-7, with
  the stages up to the global route at four threads), but no single
  `make signoff` from a clean checkout has yet built all three variants
  with the flow's twenty passes. It would take about six hours, most of
  it in detailed routing (218 minutes in release-7).
- Antennas. Repair after global routing placed 1,436 diodes but could not
  route their nets while the global route overflows (antenna-1). Repair
  after detailed routing (`make antennas`) left 74 of the 693 antenna nets,
  but the router then starts again over the whole block and left 26,971
  violations in five passes against 7,533 (antenna-2), so the base does not
  take it.
- The designed tree puts every macro clock pin within 0.3 ns of its
  wrapper's registers with placement parasitics (route-9b). On the routed
  database the burst buffers' four clock pins miss by 0.47 to 0.53 ns
  (route-19), while the six state macros' port-0 clocks are within 0.17 ns
  now that their port-1 clocks are tied. Route-10 to route-17 missed on 8
  of 16.
- Setup timing. Held together in channel A, the units' placed paths still
  take 1.18 to 1.93 times their delay before placement (run compact-1),
  from buffer chains that the placer inserts for slew on wide fanouts and
  from long arithmetic in single-strength gates. Six units miss the slack
  they need, and the smallest changes found for them cost the one free cycle
  of the context switch and about 22,000 um2.
- Setup at ss (-2.59 ns, 791 endpoints) now ends in the address register
  beside `u_state5` on the strobe's beam from `smp_valid` (route-19), and
  in route-17 (-3.54 ns) it ended in the engine's shared reciprocal. Hold
  at ss (-0.294 ns) and the port-register skew (0.638 ns) got worse in
  route-19. These, the remaining slew and capacitance, DRC and LVS are
  listed in `signoff/pending` with their figures.
- Repair on the routed wires. At global route the resizer took the
  estimated setup from -5.85 to -4.80 ns, but its 890 buffers and 2,783
  larger cells left 19,114 router violations after eight passes against
  4,197 (route-15). The scripted repair stage on the routed database
  (`make repair-routed`, `flow/repair_routed.tcl`) changed 4,069 cells of
  route-14, and the router's first pass over the changed nets climbed past
  119,000 violations before a reset pin without an access point started it
  again (repair-2). Neither reached sign-off, and the base flow takes
  neither. Both need a global route with room for the cells they add. The
  base takes only the slew and capacitance repair at global route
  (route-16), whose 185 buffers and 259 larger cells left the detailed
  route within 6% of route-14's.
- The two-engine build does not meet its context-switch bound of 18 cycles,
  and a strobe that breaks the guard drops the old burst's waiting
  corrections early (R17 and R18 in `doc/design_review.rst`).
- ECO 2's flag can only be set by a burst that ends before its header
  correction, which breaks the minimum burst length, because a burst that
  keeps the rules always has its correction before its buffer is ready
  (PTRK block specification, Late changes).
- The cell count is 1.7 times the planned 38,000 (`runs/synthesis.rst`).
- The repaired RTL has no routed layout. Route-21 overflows by 5,776 in
  its global route (2,859 in channel A, against 1,497 in route-19),
  setup at ss is -3.74 ns after the repair there, and its detailed route
  stood at 25,553 violations after four passes, against 11,829 in
  route-19, and at 17,936 after five, when it was stopped because the
  RTL had to change (run eco-7). The repaired `u_context`, with its two
  restore banks, 22-bit covariance entries and background reciprocals,
  takes more wire for each um2 in channel A's crowded stretch at
  x = 700 to 1,200 um, and placement put the derotator's output registers
  in channel C, so twelve of its nets cross `u_state4`
  (`runs/route-21.rst`). A layout of HEAD's RTL, ECO 1 and ECO 2 on it
  and their sign-off replace route-19 and eco-6. Until then every layout
  figure in this file and in `signoff/pending` is of the RTL before the
  repairs.
- Limits of the repairs: three strobes within 8 cycles leave the symbols
  of those bursts unspecified, because at most two switches can be in
  flight; an update takes the sum's reciprocal last computed, which can
  hold an R written less than 34 cycles before it, and no bench case
  writes R that close to an update (V26 and V27 of
  `doc/design_review.rst`); and the buffers learn of a burst ended by an
  ignored strobe from a fixed delay of 32 cycles, not from a tag that
  travels with the symbols.
- The scan enable is timed in shift mode since run scan-1, where it met
  its budget at placement. Route-19 and the ECO databases were built
  before, so no routed database has been signed off with it, and the
  hold after the tree and the port skew of its registers in shift mode
  are estimates (`runs/scan-1.rst`). The next whole run will differ from
  `runs/signoff.csv` in the timed and excepted endpoints and the number
  of exceptions, which stand in `signoff/pending` until a run records
  them. Placement under the new constraints gave route-19's placed slack,
  but a rebuild may differ from route-19 from the tree's repair on,
  which now also mends the enable's hold into clk_fabric.

## Use

The tools needed are the `signoff` command (the project's sign-off, which
judges every check), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, Python 3 with NumPy, and the sky130A PDK at
`$PDK_ROOT` with its SRAM macros.

    make test          # what CI runs: lock, case check, bench, coverage and
                       # mutants, dark-time EVM check, reset simulation,
                       # context-switch probe,
                       # expiry scan's window, synthesis, global placement,
                       # signoff --early, floorplan check
    make place         # on through buffering, sizing and detailed placement
    make tree          # clock tree, constraints read again, repair
    make route         # global and detailed routing
    make gds           # final report, extraction and the GDS
    make -k -j 4 signoff          # every variant side by side: the base
                                  # build, the ECO databases on it, the
                                  # project's own checks on each database
                                  # and patched RTL, the pin order, then the
                                  # signoff command
    make signoff-eco1             # one variant (base, eco1 or eco12)
    make views VARIANT=eco1       # hand-off views in build/ptrk/eco1 (base,
                                  # eco1 or eco12): GDS, abstract LEF,
                                  # Liberty per mode at both corners,
                                  # netlist, SPEF and SDC, from the
                                  # databases there, never rebuilt
    make pin-order     # build/ptrk/pin_order.txt of the base for the neighbours
    make pin-check VARIANT=eco12  # the variant's ports against that order
    make image         # the layout picture of the final database
    make cases         # regenerate tests/cases from the reference model
    make check-bands   # band caps on CI's global placement, which they
                       # fail until channel A's units are cut (run place-10)
    make eco-rtl VARIANT=eco1     # patched copy of RTL, bench and cases in
                                  # build/eco/eco1 (eco1 or eco12)
    make eco-synth VARIANT=eco12  # synthesis of the patched copy
    make eco-dark-base # the ECO 1 bench on the frozen RTL with base expectations
    make eco-db VARIANT=eco12     # the ECO scripts on a copy of the routed
                                  # base database, in build/eco/eco12
    make correction-margin        # the timing-correction margin over every
                                  # bench run (also in make signoff)
    make scan-window              # write-backs steered into the expiry
                                  # scan's window (also in make signoff)
    make range-check              # synth-10's narrowed stages at their bounds
    make compact-timing           # channel A's units placed on their own,
                                  # placed against unplaced delay (compact-1)
    make repair-routed            # the repair stage on the routed base, in
                                  # build/flow/repair (repair-2); the base
                                  # flow does not take it

`make test` took 20 minutes (1,220 s) on a clean clone of commit "Scan-window
and correction-margin benches compiled at -O0" (0f9c1ea), with an empty
home directory, as CI runs it. CI places
without the timing-driven mode, which took 18 of the 36 minutes before,
because none of its checks depends on it, so the slack in CI's placement
report is no timing figure. Build results go to `build/`. The documents are in
`doc/`: the block specification, the interface, the microarchitecture, the
physical plan, the integration notes and the design review.
