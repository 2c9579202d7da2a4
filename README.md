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

Run route-2 after the clock tree and its repair, with the placement density
drawn over the cells (red is dense). The six state macros stand in two rows
around channel A, which holds the engines and the whole sample path. The
mirrored state row stands above the burst buffers, with channel B between
them for the buffers' read ports, and the register file runs along the south
edge.

The block is not signed off. It has been placed, given a clock tree and
routed globally, and its setup slack misses the target by several
nanoseconds (below).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, ss_100C_1v60 | WNS no worse than -0.6 ns placed; met at sign-off | -5.50 ns placed (TNS -2,241 ns); -3.88 ns after the tree and its repair (TNS -953 ns) | place-7; route-2 |
| hold | no violation | -0.214 ns after the tree and its repair (placement parasitics, the flow's corners) | route-2 |
| symbols per cycle, workload run | 1.0 | 1.0 | signoff-rot-1, bench test=workload |
| context switch, strobe to first derotated symbol | 24 cycles (one engine) | 23 at worst | context-switch probe |
| standard cells | about 38,000 | 69,885 | synth-6 |
| utilization at the start | 48% | 47.98% | place-7 |
| aspect ratio | at most 1.4 | 1.03 | place-7 |
| mutants caught (all, control logic) | 85%, 70% | 93%, 90% | clean-clone CI run of the current RTL (runs/mutants.rst) |
| line and branch coverage | 90% | 97.6%, 96.1% | signoff-rtl-1 |
| global routing overflow | none | 63,875 of the placed design (met2 at 104.6%); 77,360 after the tree (met2 at 100.9%) | place-7; route-2 |
| macro clock pins against their wrapper's registers | balanced (own bound 0.3 ns) | 11 of 16 pins beyond 0.3 ns (`scripts/clock_tree.tcl`) | route-2 |
| scan flush, all nine chains | no lost or stuck bit | passes after the tree | route-2 |
| DRC, LVS, antennas, IR drop | no violation, 3% per rail | not run, no final database yet | |

Figures from synthesis, placement and the tree use the SRAMs' typical-only
timing view with a 10% derate, so the macro paths are estimates. Placed
figures come from the flow's estimated parasitics with ideal clocks, the tree
figures from placement parasitics with propagated clocks. Run signoff-rtl-1 is
`signoff run --only lock,design,bench,coverage,mutants,size,goals` on the RTL
before the sixth rotator stage, and signoff-rot-1 is `--only
lock,design,bench` on the current RTL, whose mutants run in CI. `runs/README.rst` holds the table of all runs and the record of
each.

## Status

Landed: the specification and reference model, the RTL of every unit, the
self-checking testbench with eleven runs, the context-switch probe and the
four-state reset simulation, the constraints of both modes, synthesis, the
floorplan and power grid, scan replacement and stitching, and the flow
scripts through placement, the clock tree, global and detailed routing, the
final report and the GDS, with the project's own clock-tree report,
congestion map and scan flush. Runs have reached global routing after the
clock tree.

Open:

- Setup timing. The worst paths after the tree are logic depth rather than
  wire: the rotators' gain correction (14.1 ns through about 40 cells), which
  the RTL now splits over a sixth stage with no physical run of it yet, and
  the timing accumulator's one-cycle loop (`runs/routing.rst`). The stock clock tree spreads clk_core's arrivals over
  1.6 ns, and 11 of the 16 macro clock pins lie more than 0.3 ns from their
  wrappers' registers.
- Routability. The new floorplan (`doc/physical_plan.rst`, review row R19)
  cut the overflow of the placed design by 15%, but met1 and met2 still
  overflow inside channel A, most of all around the update engine
  (`runs/placement.rst`, `runs/routing.rst`).
- Detailed routing, the final database and GDS, and every sign-off check that
  needs them, listed in `signoff/pending`. Coverage joins CI and the RTL is
  frozen once the RTL changes above are in.
- The two-engine build does not meet its context-switch bound of 18 cycles,
  and a strobe that breaks the guard drops the old burst's waiting
  corrections early (R17 and R18 in `doc/design_review.rst`).
- The cell count is 1.8 times the planned 38,000 (`runs/synthesis.rst`).
- CI takes about 30 minutes, over its 20-minute aim.

## Use

The tools needed are the `signoff` command (the project's sign-off, which
judges every check), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog, Python 3 with NumPy, and the sky130A PDK at
`$PDK_ROOT` with its SRAM macros.

    make test          # what CI runs: lock, case check, bench and mutants,
                       # reset simulation, context-switch probe, synthesis,
                       # global placement, signoff --early, floorplan check
    make place         # on through buffering, sizing and detailed placement
    make tree          # clock tree, constraints read again, repair
    make route         # global route with antenna repair, detailed route
    make gds           # final report, extraction and the GDS
    make -k signoff    # all of the above, the project's own checks on the
                       # final database, then the signoff command
    make image         # the layout picture of the placed database
    make cases         # regenerate tests/cases from the reference model

`make test` took 30 minutes on a clean clone (8 cores, run place-6), and 36
minutes on commit "RTL: sixth rotator stage" beside a routing run, most of it
in the bench and mutant runs and in timing-driven global placement.
Build results go to `build/`. The documents are in `doc/`: the block
specification, the interface, the microarchitecture, the physical plan, the
integration notes and the design review.
