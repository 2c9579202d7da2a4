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

Run route-3 after detailed routing, with the signal wires drawn. The wires
that cross the macros are routes that the router could not fit into the
channels, and they short against the macros' obstructions. The six
state macros stand in two rows around channel A, which holds the engines and
the whole sample path. The mirrored state row stands above the burst
buffers, with channel B between them for the buffers' read ports, and the
register file runs along the south edge.

The block is not signed off. It has been routed to a GDS once (run route-3),
with setup slack missed by several nanoseconds, a global route that
overflows and over 200,000 detailed-routing violations left, and the
sign-off command has judged that layout in every check (below).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, ss_100C_1v60 | met at sign-off; WNS no worse than -0.6 ns placed | -9.84 ns at sign-off (1,467 endpoints, TNS -2,347 ns); -2.61 ns after the tree and its repair; -4.30 ns placed | route-3 |
| hold, every corner | no violation | -0.318 ns at ss, -0.278 ns at tt, -0.192 ns at ff (sign-off, both modes) | route-3 |
| symbols per cycle, workload run | 1.0 | 1.0 | clean-clone CI run of the frozen RTL |
| context switch, strobe to first derotated symbol | 24 cycles (one engine) | 23 at worst | context-switch probe, frozen RTL |
| standard cells | about 38,000 | 70,624 | synth-8 (frozen RTL) |
| utilization at the start | 48% | 47.83% | synth-8 at the frozen outline |
| aspect ratio | at most 1.4 | 1.04 | frozen outline |
| mutants caught (all, control logic) | 85%, 70% | 90%, 90% | clean-clone CI run of the frozen RTL (`runs/mutants.rst`) |
| line and branch coverage | 90% | 97.4%, 96.0% | clean-clone CI run of the frozen RTL |
| global routing overflow | none | 58,637 after the tree (met2 at 94.5%) | route-3 |
| detailed routing | no violation | 219,105 violations after one pass; 36,012 markers and 46,459 shorts in sign-off's check | route-3 |
| antennas | no violation | 770 nets, not repaired | route-3 |
| port registers' skew, clk_core | 0.5 ns | 0.645 ns | route-3 |
| slew and capacitance | Liberty's and the SDC's limits | 668 and 190 pins over at ss | route-3 |
| macro clock pins against their wrapper's registers | balanced (own bound 0.3 ns) | 5 of 16 pins beyond 0.3 ns (`scripts/clock_tree.tcl`) | route-3 |
| scan flush, all nine chains | no lost or stuck bit | passes on the final database | route-3 |
| static IR drop | 3% per rail | 0.21% on VDD and on VSS | route-3 |
| power, workload run | (none) | 136.6 mW | route-3 |
| LVS | clean | 2,648 shorts in the extracted netlist, among them VDD with VSS | route-3 |
| DRC | no violation | 55,240 violations of 25 rules, most of them met1 and met2 spacing | route-3 |

Figures from synthesis, placement and the tree use the SRAMs' typical-only
timing view with a 10% derate, so the macro paths are estimates. Placed
figures come from the flow's estimated parasitics with ideal clocks, the tree
figures from placement parasitics with propagated clocks, and the sign-off
figures from the command's own extraction of the routed layout.
`runs/README.rst` holds the table of all runs and the record of each, and
`runs/signoff.rst` the sign-off run of route-3.

## RTL freeze

The RTL is frozen at commit "RTL: expiry scan's next beam registered, off the
smp_valid path". Later RTL changes need a reason from a report, a review or a
failing test, and are recorded in `runs/`. The outline was fixed with it: a
core of 1,620.12 by 1,680.96 um in a die of 1,640.36 by 1,702.72 um, with a
starting utilization of 47.83% for the frozen netlist (synth-8,
`doc/physical_plan.rst`). Run route-3 was made on the RTL one step before the
freeze (synth-7), whose outline is one row lower. The frozen RTL passes all
eleven bench runs, covers 97.4% of lines and 96.0% of branches, and its
mutants are caught at 90% and 90% (clean-clone CI run).

## Status

Landed: the specification and reference model, the RTL of every unit, the
self-checking testbench with eleven runs, the context-switch probe and the
four-state reset simulation, the constraints of both modes, synthesis, the
floorplan and power grid, scan replacement and stitching, buffers at the
clock ports, and the flow scripts through placement, the clock tree, global
and detailed routing, the final report and the GDS, with the project's own
clock-tree report, congestion map, scan flush, pin-order file and hand-off
views.

Open:

- Routing. Every channel stands near or above 70% local density after the
  tree (channel B at 79%), while the corridors beside the state macros hold a
  third of their area, and the cells grow 38% from synthesis to the tree. The
  global route overflows by 58,637 and one detailed-routing pass leaves
  219,105 violations, most of them shorts (`runs/routing.rst`, route-3). The
  next floorplan has to give the channels more area or the design less.
- Setup timing. The sign-off WNS of route-3 (-9.84 ns) rests on a layout
  with shorts and detours. Before routing, the worst paths were logic depth
  in the derotator and the accumulators, which the RTL changes at the freeze
  address. Run route-4, the frozen RTL through global routing, fails by
  -4.92 ns after the tree in the derotator's third rotation stage, a case for
  an RTL change after the freeze (`runs/routing.rst`).
- Antennas are not repaired. The global router's reroute after one pass of
  diodes had not finished after 30 minutes while the route overflowed.
- The clock tree is the stock builder's below the port buffers. Gated
  branches and macros still spread clk_core's arrivals over 1.7 ns, and 5 of
  the 16 macro clock pins lie more than 0.3 ns from their wrappers' registers.
- The sign-off checks of route-3 ran in parts side by side (`runs/signoff.rst`).
  A single run was stopped in its DRC deck, so there is no single verdict and
  no `runs/signoff.csv` yet.
- The two-engine build does not meet its context-switch bound of 18 cycles,
  and a strobe that breaks the guard drops the old burst's waiting
  corrections early (R17 and R18 in `doc/design_review.rst`).
- The cell count is 1.8 times the planned 38,000 (`runs/synthesis.rst`).
- CI takes 23 minutes, over its 20-minute aim.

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

`make test` took 23 minutes on a clean clone of the frozen RTL (8 cores,
beside a detailed routing run), over its 20-minute aim. CI places without
the timing-driven mode, which took 18 of the 36 minutes before, because none
of its checks depends on it, so the slack in CI's placement report is no
timing figure. Build results go to `build/`. The documents are in `doc/`: the block
specification, the interface, the microarchitecture, the physical plan, the
integration notes and the design review.
