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

LAYOUT_CAPTION

The block is not signed off. LAYOUT_STATUS

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, ss_100C_1v60 | WNS no worse than -0.6 ns placed; met at sign-off | -5.50 ns placed (TNS -2,241 ns); -3.88 ns after the tree and its repair (TNS -953 ns); SETUP_SIGNOFF | place-7; route-2 |
| hold, ff_n40C_1v95 | no violation | -0.214 ns after the tree and its repair (placement parasitics, the flow's corners); HOLD_SIGNOFF | route-2 |
| symbols per cycle, workload run | 1.0 | 1.0 | signoff-rtl-1, bench test=workload |
| context switch, strobe to first derotated symbol | 24 cycles (one engine) | 22 at worst | context-switch probe |
| standard cells | about 38,000 | 69,885 | synth-6 |
| utilization at the start | 48% | 47.98% | place-7 |
| aspect ratio | at most 1.4 | 1.03 | place-7 |
| mutants caught (all, control logic) | 85%, 70% | 90%, 90% | signoff-rtl-1 (runs/mutants.rst) |
| line and branch coverage | 90% | 97.6%, 96.1% | signoff-rtl-1 |
| global routing overflow | none | 63,875 of the placed design (met2 at 104.6%); ROUTE_OVERFLOW | place-7; route-2 |
| macro clock pins against their wrapper's registers | within 0.3 ns | 11 of 16 pins beyond (clock_tree script) | route-2 |
| scan flush, all nine chains | no lost or stuck bit | passes after the tree | route-2 |
| DRC, LVS, antennas, IR drop | no violation, 3% per rail | SIGNOFF_LAYOUT | route-2 |

Figures from synthesis, placement and the tree use the SRAMs' typical-only
timing view with a 10% derate, so the macro paths are estimates. Placed
figures come from the flow's estimated parasitics with ideal clocks, the tree
figures from placement parasitics with propagated clocks. Run signoff-rtl-1 is
`signoff run --only lock,design,bench,coverage,mutants,size,goals` on the
current RTL. `runs/README.rst` holds the table of all runs and the record of
each.

## Status

Landed: the specification and reference model, the RTL of every unit, the
self-checking testbench with eleven runs, the context-switch probe and the
four-state reset simulation, the constraints of both modes, synthesis, the
floorplan and power grid, scan replacement and stitching, and the flow
through placement, the clock tree, global and detailed routing, the final
report and the GDS, with the project's own clock-tree report, congestion map
and scan flush.

STATUS_OPEN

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

`make test` took 30 minutes on a clean clone (8 cores, run place-6), most
of it in the bench and mutant runs and in timing-driven global placement.
Build results go to `build/`. The documents are in `doc/`: the block
specification, the interface, the microarchitecture, the physical plan, the
integration notes and the design review.
