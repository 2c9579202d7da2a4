export DESIGN_NAME = ptrk
export DESIGN_NICKNAME = ptrk
export PLATFORM = sky130hd

export PTRK_SYNTH_DIR ?= build/flow/synth
export PTRK_KIT_DIR ?= build/flow/kit

export SYNTH_NETLIST_FILES = $(PTRK_SYNTH_DIR)/ptrk.v
export SDC_FILE = constraints/ptrk_func.sdc
# the flow unsets SDC_FILE after synthesis, so the hooks read this one
export PTRK_SDC = constraints/ptrk_func.sdc
export PTRK_SCAN_CONTROLS = free
export PTRK_UNITS = $(PTRK_SYNTH_DIR)/units.tsv

# sram views, run-time copies
export ADDITIONAL_LEFS = $(PTRK_KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(PTRK_KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(PTRK_KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                         $(PTRK_KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        $(PTRK_KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_fast.lib \
                        $(PTRK_KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_fast.lib

# floorplan
# constraints that match nothing stop the flow, then the outline from the netlist's area
export PRE_FLOORPLAN_TCL = flow/constraints.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
# every macro is placed by script, and the macro placer only confirms them
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = flow/blockages.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/supplies.tcl

# placement
export PLACE_DENSITY = 0.68
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
# The timing-driven passes buffer every net virtually to weight the critical
# ones. Kept, those buffers added 11.6% of cell area and raised the target
# density from 0.68 to 0.87 (run route-4), so they are undone and the resizer
# after placement buffers only for slew and capacitance.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/legalize.tcl
export POST_DETAIL_PLACE_TCL = flow/placed.tcl

# clock tree, then repair against the propagated clocks
export PRE_CTS_TCL = flow/clock_root.tcl
# The builder's dummy loads (about 600 cells, 8,000 um2 in route-5) moved
# the arrival ranges by less than 0.1 ns (tree-2), so they are left out.
# Leaf clusters stop at 100 um and a tenth of the buffer's load. At the
# defaults (50 um, 1%) a leaf clkbuf_16 drove 8.6 registers on average, and
# the register tree took 416 buffers on route-7 against 233 (tree-3).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                  -sink_clustering_max_diameter 100 -sink_buffer_max_cap_derate 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/tree.tcl
export HOLD_SLACK_MARGIN = 0.05
# The flow's metric reports took three to five minutes a stage with
# thousands of failing endpoints. The hooks write their own slack reports,
# and global placement keeps the flow's report for CI.
export SKIP_REPORT_METRICS = 1
export TNS_END_PERCENT = 20

# routing
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = flow/route_layers.tcl
# Antennas are not repaired in this flow yet. After the diodes of one pass
# (3,529 in run route-2) the global router rerouted their nets by ripping up
# the nets near every overflowed edge, and it had not finished after 30
# minutes with one pass or 50 with five. Sign-off's antenna check reports
# what is left until the overflow is gone.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# The overflow is reported and recorded rather than stopping the run, so that
# detailed routing and sign-off have a layout to judge.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose
# The resizer does not run on global-route parasitics. Over every failing
# endpoint it took the global route's setup estimate from -5.85 to -4.80 ns
# and its TNS from -1,685 to -696 ns, but its 890 new buffers and 2,783
# larger cells raised the overflow, and detailed routing stood at 19,114
# violations after eight passes against 4,197 (run route-15). The tree
# stage's repair stays the last before routing.
export SKIP_INCREMENTAL_REPAIR = 1
# Slew and capacitance are repaired on the global route's estimates, which
# took setup from -5.85 to -3.22 ns with 185 buffers and 259 larger cells,
# and the detailed route converged as route-14's did (run route-16).
export POST_GLOBAL_ROUTE_TCL = flow/repair_global.tcl
# Detailed routing stops after ten passes (indices 0 to 9). Over route-22's
# global route, which overflows by 6,315, those ten took 202 minutes at
# fourteen threads and left 7,068 violations. The eleventh took 58 minutes
# for 4,921, with fewer than four threads busy on average while a few clips
# finished. At that pace twenty passes take nine to ten hours, which the
# flow does not spend on a global route that overflows (run route-22).
# Over route-17's global route ten passes left 3,603 and twenty 1,871 (run
# route-17). A second detailed route on the routed database first adds
# about 2,200 violations (run passes-1), and a repair of antennas after
# detailed routing starts the router again over the whole block (run
# antenna-2).
export DETAILED_ROUTE_END_ITERATION = 9
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
