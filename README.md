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

Run route-5 after detailed routing, with the signal wires drawn. The wires
that cross the macros are routes that the global router could not fit into
the channels and corridors, and they short against the macros'
obstructions. The six state macros stand in two rows around channel A,
which holds the engines and the whole sample path. The mirrored state row
stands above the burst buffers, with channel B between them for the
buffers' read ports, and the register file runs along the south edge.

The block is not signed off. Route-5, a layout of the RTL as frozen, is the
best routed database: it has been routed to a GDS and judged by one run of
the sign-off command in every check, both modes and all three corners, with
setup missed by 6.22 ns, a global route that overflows and over 150,000
detailed-routing violations left. Routes 3 to 6 share one floorplan family
and one cell area and count as one attempt at routing closure. Since then
the RTL has been made smaller after the freeze (synth-9), the floorplan's
bands capped by a revised rule, and the clock tree designed (tree-2, tree-3).
Run route-7 of that state reached global routing with an overflow of 27,743
against route-5's 47,194. Run route-8, the third attempt, moved the AHB-Lite
pins under the register file's column, widened the west margin of row 2 and
stitched the scan chains region by region, which took the overflow to 9,698.
With nine more RTL area changes (synth-10), run route-9b came to 5,882 and
channel A to 73.7% after the tree against its 72% cap. None of these runs
was routed further. `make` rebuilds route-9b's global route from
this repository, and route-5 from the commit "Records: route-5 rebuilt and
signed off again, repair-1 on the routed wires".

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, ss_100C_1v60 | met at sign-off; WNS no worse than -0.6 ns placed | -6.22 ns at sign-off (route-5); -1.03 ns after the tree and its repair, -6.90 ns placed (route-9b) | route-5, route-9b |
| hold, every corner | no violation | -0.706 ns at ss, -0.439 ns at tt, -0.258 ns at ff at sign-off (route-5); +0.032 ns after the tree's repair (route-9b) | route-5, route-9b |
| symbols per cycle, workload run | 1.0 | 1.0 | sign-off of route-5, bench of synth-10's RTL |
| context switch, strobe to first derotated symbol | 24 cycles (one engine) | 23 at worst | context-switch probe, synth-10's RTL |
| standard cells | about 38,000 | 61,534 (70,616 at the freeze) | synth-10 (synth-8) |
| utilization at the start | 48% | 47.83% at the freeze, 42.55% now, in the frozen outline | synth-8, synth-10 |
| die area | 2,793,074 um2 at most (outline of the freeze) | 2,793,074 um2 | route-5, route-7 |
| aspect ratio | at most 1.4 | 1.04 | frozen outline |
| mutants caught (all, control logic) | 85%, 70% | 90%, 95% | synth-10's RTL (`runs/mutants.rst`) |
| line and branch coverage | 90% | 97.4%, 96.3% | synth-10's RTL |
| global routing overflow | none | 5,882 after the tree (met2 at 74.9%); 9,698 in route-8, 27,743 in route-7, 47,194 in route-5 | route-9b, route-8, route-7, route-5 |
| detailed routing | no violation | 158,745 violations after one pass; 38,204 markers and 29,562 shorts in sign-off's check | route-5 |
| antennas | no violation | 682 nets, not repaired | route-5 |
| port registers' skew | 0.5 ns | clk_core 0.556 ns at ss at sign-off (route-5); clk_core 0.363 ns and clk_fabric 0.167 ns from their mean at ss with placement parasitics (route-9b) | route-5, route-9b |
| clock slew | 150 ps at tt | 601 ps at sign-off (route-5); 144 ps with placement parasitics (tree-3) | route-5, tree-3 |
| slew and capacitance | Liberty's and the SDC's limits | 2,562 and 522 pins over at ss | route-5 |
| macro clock pins against their wrapper's registers | balanced (own bound 0.3 ns) | 8 of 16 pins beyond 0.3 ns at ss at sign-off (route-5); none beyond 0.3 ns at ss with placement parasitics (route-9b) | route-5, route-9b |
| cell area by band after the tree | channel A 72%, west strip 60%, channels B and C 40% | 73.7%, 57.3%, 23.1% | route-9b (`runs/route-9b/bands.txt`) |
| scan flush, all nine chains | no lost or stuck bit | passes on the final database | route-5 |
| static IR drop | 3% per rail | 0.21% on VDD and on VSS | route-5 |
| power, workload run | (none) | 131.7 mW | route-5 |
| LVS | clean | 2,425 shorts in the extracted netlist, among them VDD with VSS | route-5 |
| DRC | no violation | 44,611 violations of 24 rules, most of them met1 and met2 spacing | route-5 |

Figures from synthesis, placement and the tree use the SRAMs' typical-only
timing view with a 10% derate, so the macro paths are estimates. Placed
figures come from the flow's estimated parasitics with ideal clocks, the tree
figures from placement parasitics with propagated clocks, and the sign-off
figures from the command's own extraction of the routed layout. Route-5's
figures are of the RTL as frozen, and route-7's and tree-2's of later
commits, so no row mixes one layout's figures into another's.
`runs/README.rst` holds the table of all runs and the record of each,
`runs/signoff.rst` the sign-off runs, and `runs/signoff.csv` the figures of
route-5's sign-off run.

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

## Late changes

ECO 1 (dark-time reset of the covariances) and ECO 2 (context-late flag)
are patches in `eco/` that make applies to a copy of the RTL, bench and
cases, and three sign-off variants (`-D variant=base|eco1|eco12`) judge the
base design and the two patched ones. The patched copies pass the bench,
coverage and mutants (`runs/eco.rst`).

Each ECO is a script on the routed database (`flow/eco1.tcl`,
`flow/eco2.tcl`, run by `flow/eco.tcl` through `make eco-db`), which inserts
its cells in free sites with every existing cell locked, hangs new flops on
a neighbour's clock leaf and scan chain, and routes only the changed nets
again. On route-5's database, ECO 1 added 115 cells, each placed beside the logic
it joins, and moved none, and a whole sign-off run passed `equiv`, `rtl` and
`frozen` against the patched RTL as frozen (run eco-3). ECO 2 then added 22
gates and 3 flops, with 9 gates moved aside, and `equiv`, `frozen` and the
scan flush passed, while `rtl` was again left undecided by its random runs.
ECO 2's paths meet setup, and ECO 1's endpoints lose 0.70 ns on average
against the base paths they join, 1.31 ns at most, with the worst at
-3.82 ns against the base's -6.22 ns. Both variants keep route-5's own
misses with its figures, and neither is signed off. The hand-off views of
all three databases are built from route-5's database and the two ECO databases on it, with the same LEF
and pins in all three (run views-1, `doc/integration.rst`).

## Status

Open, with the figures above:

- Routing closure. Three attempts have missed a global route without
  overflow: routes 3 to 6 (47,194 at best), route-7 (27,743) and route-8
  (9,698), and route-9b, with synth-10's RTL, stands at 5,882. Route-8 took
  the wires over the macros from 22,250 routing cells of guides to 6,394 by
  their causes (pins, west margin, scan order), and route-9b to 3,756. What
  is left is channel A's own overflow (1,410), at 73.7% against its 72% cap,
  the expiry scan's read data and repair buffers' wires over row 2, and the
  derotator's cells that placement pulls into channel C (route-9's placement
  regions failed in legalization). The physical plan's budget for channel
  A's units is about 307,400 um2 synthesized, against about 370,500 um2 in
  synth-10. Route-5 stays the best routed database.
- The designed tree on route-9b puts every macro clock pin within 0.3 ns of
  its wrapper's registers, but its figures rest on placement parasitics,
  since no layout with it has been routed.
- Setup timing. Held together in channel A, the units' placed paths still
  take 1.18 to 1.93 times their delay before placement (run compact-1),
  from buffer chains that the placer inserts for slew on wide fanouts and
  from long arithmetic in single-strength gates. Six units miss the slack
  they need, and the smallest changes found for them cost the one free cycle
  of the context switch and about 22,000 um2.
- Hold, slew, capacitance, antennas, DRC and LVS of route-5 all follow from
  its overflow and are listed in `signoff/pending`.
- The two-engine build does not meet its context-switch bound of 18 cycles,
  and a strobe that breaks the guard drops the old burst's waiting
  corrections early (R17 and R18 in `doc/design_review.rst`).
- ECO 2's flag can only be set by a burst that ends before its header
  correction, which breaks the minimum burst length, because a burst that
  keeps the rules always has its correction before its buffer is ready
  (PTRK block specification, Late changes).
- The cell count is 1.7 times the planned 38,000 (`runs/synthesis.rst`).

## Use

The tools needed are the `signoff` command (the project's sign-off, which
judges every check), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, Python 3 with NumPy, and the sky130A PDK at
`$PDK_ROOT` with its SRAM macros.

    make test          # what CI runs: lock, case check, bench, coverage and
                       # mutants, reset simulation, context-switch probe,
                       # synthesis, global placement, signoff --early,
                       # floorplan check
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
    make range-check              # synth-10's narrowed stages at their bounds
    make compact-timing           # channel A's units placed on their own,
                                  # placed against unplaced delay (compact-1)

`make test` took 16 minutes (984 s) on a clean clone of commit "README:
synth-10's size, utilization and checks", with an empty home directory, as
CI runs it. CI places
without the timing-driven mode, which took 18 of the 36 minutes before,
because none of its checks depends on it, so the slack in CI's placement
report is no timing figure. Build results go to `build/`. The documents are in
`doc/`: the block specification, the interface, the microarchitecture, the
physical plan, the integration notes and the design review.
