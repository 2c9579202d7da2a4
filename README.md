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

The block is not signed off. The frozen RTL has been routed to a GDS in
runs route-4 and route-5 with setup slack missed by several nanoseconds, a
global route that overflows and over 150,000 detailed-routing violations
left, and one run of the sign-off command has judged each layout in every
check, both modes and all three corners (below). Four layouts (routes 3 to
6, the last three of the frozen RTL) have missed routing closure, and a
repair on the routed wires made the routing worse (repair-1). Route-5 is the best routed
database, and `make` rebuilds it from this repository: a rebuild on another
machine reproduced its figures through detailed routing.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, ss_100C_1v60 | met at sign-off; WNS no worse than -0.6 ns placed | -6.22 ns at sign-off (1,201 endpoints, TNS -2,099 ns); -2.62 ns after the tree and its repair; -8.94 ns placed | route-5 |
| hold, every corner | no violation | -0.706 ns at ss, -0.439 ns at tt, -0.258 ns at ff (sign-off, both modes) | route-5 |
| symbols per cycle, workload run | 1.0 | 1.0 | sign-off of route-5 |
| context switch, strobe to first derotated symbol | 24 cycles (one engine) | 23 at worst | context-switch probe, frozen RTL |
| standard cells | about 38,000 | 70,616 | synth-8 (frozen RTL) |
| utilization at the start | 48% | 47.83% | synth-8 at the frozen outline |
| aspect ratio | at most 1.4 | 1.04 | frozen outline |
| mutants caught (all, control logic) | 85%, 70% | 90%, 90% | sign-off of route-5 (`runs/mutants.rst`) |
| line and branch coverage | 90% | 97.4%, 96.0% | sign-off of route-5 |
| global routing overflow | none | 47,194 after the tree (met2 at 91.7%) | route-5 |
| detailed routing | no violation | 158,745 violations after one pass; 38,204 markers and 29,562 shorts in sign-off's check | route-5 |
| antennas | no violation | 682 nets, not repaired | route-5 |
| port registers' skew, clk_core | 0.5 ns | 0.556 ns at ss | route-5 |
| clock slew | 150 ps at tt | 601 ps (431 of 7,900 clock pins) | route-5 |
| slew and capacitance | Liberty's and the SDC's limits | 2,562 and 522 pins over at ss | route-5 |
| macro clock pins against their wrapper's registers | balanced (own bound 0.3 ns) | 8 of 16 pins beyond 0.3 ns at ss, 2 at ff (`scripts/clock_tree.tcl`) | route-5 |
| scan flush, all nine chains | no lost or stuck bit | passes on the final database | route-5 |
| static IR drop | 3% per rail | 0.21% on VDD and on VSS | route-5 |
| power, workload run | (none) | 131.7 mW | route-5 |
| LVS | clean | 2,425 shorts in the extracted netlist, among them VDD with VSS | route-5 |
| DRC | no violation | 44,611 violations of 24 rules, most of them met1 and met2 spacing | route-5 |

Figures from synthesis, placement and the tree use the SRAMs' typical-only
timing view with a 10% derate, so the macro paths are estimates. Placed
figures come from the flow's estimated parasitics with ideal clocks, the tree
figures from placement parasitics with propagated clocks, and the sign-off
figures from the command's own extraction of the routed layout.
`runs/README.rst` holds the table of all runs and the record of each,
`runs/signoff.rst` the sign-off runs, and `runs/signoff.csv` the figures of
route-5's sign-off run.

## RTL freeze

The RTL is frozen at commit "RTL: expiry scan's next beam registered, off the
smp_valid path". Later RTL changes need a reason from a report, a review or a
failing test, and are recorded in `runs/`. The outline was fixed with it: a
core of 1,620.12 by 1,680.96 um in a die of 1,640.36 by 1,702.72 um, with a
starting utilization of 47.83% for the frozen netlist (synth-8,
`doc/physical_plan.rst`). Runs route-4 and route-5 are of the frozen RTL and
outline. The frozen RTL passes all eleven bench runs, covers 97.4% of lines
and 96.0% of branches, and its mutants are caught at 90% and 90% (sign-off of
route-4).

## Status

Landed: the specification and reference model, the RTL of every unit, the
self-checking testbench with eleven runs, the context-switch probe and the
four-state reset simulation, the constraints of both modes, synthesis, the
floorplan and power grid, scan replacement and stitching, buffers at the
clock ports, and the flow scripts through placement, the clock tree, global
and detailed routing, the final report and the GDS, with the project's own
clock-tree report, congestion map, scan flush, pin-order file and hand-off
views.

The late changes ECO 1 (dark-time reset of the covariances) and ECO 2
(context-late flag) exist as RTL and test patches in `eco/`, which pass the
bench, coverage and mutants on their patched copies (`runs/eco.rst`). Their
gate-level changes on a routed database have not been made.

Open:

- Routing. The global route overflows by 47,194 at best (route-5), mostly on
  met1 and met2. Most of the overflow lies over the macros, where nets that
  found no room in the thin channels B and C (51 and 36 um) or in the
  corridors cross with no tracks. One detailed-routing pass leaves about
  159,000 violations, most of them shorts. Wider corridors with more logic
  in them raised the overflow to 62,455 (route-6). The units that trade
  words with the state macros every cycle take 87% of the synthesized area,
  and after the 29% growth to the tree they no longer fit channel A, so
  closure needs a smaller design, an RTL change with its own review
  (`runs/routing.rst`).
- Setup timing. The sign-off WNS of route-5 (-6.22 ns) is in the update
  engine's multiplier and rests on a layout with shorts and detours. After
  the tree, the failing paths are spread over the interpolator, the
  derotator, the timing accumulator, the engine and the output stage, each
  1.4 to 2.4 ns short with ideal clocks. Route-4's worst path, in the
  derotator's third rotation stage, joined registers 300 to 450 um apart.
- Hold. The scan hops between the state macros' capture registers miss by
  up to 0.706 ns at sign-off, after the routed clock wires moved their
  arrivals.
- Slew and capacitance. No repair runs on the routed wires, and without the
  placer's buffering 2,562 pins exceed the slew limit at ss in route-5. A
  repair on the routed wires brought the slew misses from 2,087 to 181 in
  OpenROAD's extraction, but the router's pass after it ended with 794,045
  violations (repair-1), so it waits for a layout that routes clean.
- Antennas are not repaired. The global router's reroute after one pass of
  diodes had not finished after 30 minutes while the route overflowed.
- The clock tree is the stock builder's below the port buffers. clk_core's
  arrivals spread over 1.7 ns at the final database of route-5, clock slew
  reaches 601 ps at tt, and 8 of the 16 macro clock pins lie more than
  0.3 ns from their wrappers' registers.
- The two-engine build does not meet its context-switch bound of 18 cycles,
  and a strobe that breaks the guard drops the old burst's waiting
  corrections early (R17 and R18 in `doc/design_review.rst`).
- The cell count is 1.8 times the planned 38,000 (`runs/synthesis.rst`).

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
    make -k signoff    # all of the above, the project's own checks on the
                       # final database, the pin order, then the signoff
                       # command
    make views         # hand-off views in build/ptrk: GDS, abstract LEF,
                       # Liberty at both corners, netlist, SPEF and SDC
    make pin-order     # build/ptrk/pin_order.txt for the neighbours
    make image         # the layout picture of the final database
    make cases         # regenerate tests/cases from the reference model
    make check-bands   # band caps on CI's global placement, which they
                       # fail until channel A's units are cut (run place-10)
    make eco-rtl VARIANT=eco1     # patched copy of RTL, bench and cases in
                                  # build/eco/eco1 (eco1 or eco12)
    make eco-synth VARIANT=eco12  # synthesis of the patched copy
    make eco-dark-base # the ECO 1 bench on the frozen RTL with base expectations

`make test` took 20 minutes (1,186 s) in CI on a clean clone of commit
"Records: route-3 DRC (55,240 violations of 25 rules, 52 minutes)". CI places
without the timing-driven mode, which took 18 of the 36 minutes before,
because none of its checks depends on it, so the slack in CI's placement
report is no timing figure. Build results go to `build/`. The documents are in
`doc/`: the block specification, the interface, the microarchitecture, the
physical plan, the integration notes and the design review.
