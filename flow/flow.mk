FLOW_DIR ?= build/flow
PTRK_SYNTH_DIR := $(FLOW_DIR)/synth
PTRK_KIT_DIR := $(FLOW_DIR)/kit
FLOW_RESULTS := $(FLOW_DIR)/results/sky130hd/ptrk/base
FLOW_REPORTS := $(FLOW_DIR)/reports/sky130hd/ptrk/base
FLOW_LOGS := $(FLOW_DIR)/logs/sky130hd/ptrk/base
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
GLOBAL_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
NUM_ENGINES ?= 1
# OpenROAD threads for every flow and ECO stage. Detailed routing gave the
# same violation counts at six and at eight threads (run route-10).
NUM_CORES ?= 14
# Placement and the tree's repair repeat exactly only at one thread count, so
# the stages up to the global route keep the four threads at which route-19
# was built.
PLACE_CORES ?= 4
ORFS_CORES = $(NUM_CORES)

PTRK_RTL ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
PTRK_INCLUDE ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["inc"])')

SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_VIEWS := $(foreach macro,$(SRAMS),$(PTRK_KIT_DIR)/$(macro).lef $(PTRK_KIT_DIR)/$(macro)_TT_1p8V_25C.lib $(PTRK_KIT_DIR)/$(macro)_TT_1p8V_25C_fast.lib)
# The ECO scripts and the side stages start from the base's databases, so an
# edit to them must not start the base afresh.
SIDE_SCRIPTS := flow/eco.tcl flow/eco_antennas.tcl flow/eco1.tcl flow/eco2.tcl flow/antennas.tcl flow/repair_routed.tcl \
                flow/route_passes.tcl flow/extract.tcl flow/congestion.tcl
FLOW_INPUTS := flow/config.mk $(filter-out $(SIDE_SCRIPTS),$(wildcard flow/*.tcl)) $(wildcard constraints/*.sdc constraints/*.tcl)

export PTRK_SYNTH_DIR PTRK_KIT_DIR
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_DIR) NUM_CORES=$(ORFS_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) YOSYS_EXE=$(shell command -v yosys)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: synth kit-views floorplan global-place place congestion compact-timing check-floorplan check-bands check-floorplan-fault

synth: $(PTRK_SYNTH_DIR)/ptrk.v

$(PTRK_SYNTH_DIR)/ptrk.v: design.json $(PTRK_RTL) synth/ptrk_synth.tcl synth/abc.script synth/units.py
	mkdir -p $(PTRK_SYNTH_DIR)
	SYNTH_DIR=$(PTRK_SYNTH_DIR) PTRK_RTL="$(PTRK_RTL)" PTRK_INCLUDE="$(PTRK_INCLUDE)" NUM_ENGINES=$(NUM_ENGINES) \
	  yosys -q -l $(PTRK_SYNTH_DIR)/yosys.log -c synth/ptrk_synth.tcl
	python3 synth/units.py $(PTRK_SYNTH_DIR) | tee $(PTRK_SYNTH_DIR)/units.txt

kit-views: $(KIT_VIEWS)

$(KIT_VIEWS) &: flow/kit_views.sh
	flow/kit_views.sh $(PTRK_KIT_DIR)

# Any change of the netlist, the settings, a hook or the constraints starts
# the flow afresh. The stages run without the flow's own dependency checks,
# which would repeat synthesis for want of a file that a given netlist never
# makes.
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(PTRK_SYNTH_DIR)/ptrk.v $(KIT_VIEWS) $(FLOW_INPUTS)
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_DIR)/objects
	$(ORFS) do-yosys do-1_synth do-floorplan

global-place: $(GLOBAL_ODB)

$(GLOBAL_ODB): $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) SKIP_REPORT_METRICS=0 $(PLACE_MODE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	echo "global_place: $$(grep -h '^tns max\|^wns max' $(FLOW_REPORTS)/3_global_place.rpt | paste -sd ' ')"

place: $(PLACED_ODB)

$(PLACED_ODB): $(GLOBAL_ODB)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cat $(FLOW_REPORTS)/3_placed.rpt

CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds

.PHONY: tree global-route route final gds antennas
$(FLOW_RESULTS)/2_floorplan.odb $(GLOBAL_ODB) $(PLACED_ODB) $(CTS_ODB) $(GRT_ODB): ORFS_CORES = $(PLACE_CORES)

tree: $(CTS_ODB)
global-route: $(GRT_ODB)
route: $(ROUTED_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

$(CTS_ODB): $(PLACED_ODB)
	$(ORFS) do-4_1_cts do-4_cts
	cat $(FLOW_REPORTS)/4_repaired.rpt

$(GRT_ODB): $(CTS_ODB)
	$(ORFS) do-5_1_grt

$(ROUTED_ODB): $(GRT_ODB)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FINAL_ODB): $(ROUTED_ODB)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS) do-gds

# Diodes on the routed base and the router's passes again (run antenna-2).
# The base flow does not take this step.
ANTENNA_DIR := $(FLOW_DIR)/antennas

antennas: $(ROUTED_ODB)
	mkdir -p $(ANTENNA_DIR)
	ROUTED_ODB=$(FLOW_RESULTS)/5_2_route.odb ROUTED_SDC=$(FLOW_RESULTS)/5_1_grt.sdc OUT=$(ANTENNA_DIR) \
	  LOG=$(ANTENNA_DIR)/antennas.log $(OPENROAD) flow/antennas.tcl > $(ANTENNA_DIR)/antennas.log 2>&1
	grep -h 'ANT-0002\|DRT-0199\|^antennas' $(ANTENNA_DIR)/antennas.log

# The resizer on the extracted wires of the routed base, the changed cells
# legalized with every other cell locked, and the changed nets routed again.
# It is meant for the last misses of a route without overflow. On route-14's
# base it changed 4,069 cells and the router's first pass climbed past
# 119,000 violations (run repair-2), so the base flow does not take it.
REPAIR_DIR := $(FLOW_DIR)/repair

.PHONY: repair-routed
repair-routed: $(ROUTED_ODB)
	mkdir -p $(REPAIR_DIR)
	ODB=$(FLOW_RESULTS)/5_2_route.odb SPEF=$(REPAIR_DIR)/routed.spef $(OPENROAD) flow/extract.tcl > $(REPAIR_DIR)/extract.log 2>&1
	ROUTED_ODB=$(FLOW_RESULTS)/5_2_route.odb ROUTED_SDC=$(FLOW_RESULTS)/5_1_grt.sdc ROUTED_SPEF=$(REPAIR_DIR)/routed.spef \
	  OUT=$(REPAIR_DIR) LOG=$(REPAIR_DIR)/repair.log ROUTE_END_ITERATION=9 \
	  $(OPENROAD) flow/repair_routed.tcl > $(REPAIR_DIR)/repair.log 2>&1
	grep -h '^repair\|DRT-0199' $(REPAIR_DIR)/repair.log
	grep -h 'setup' $(REPAIR_DIR)/repair.txt

# Ten more detailed-routing passes on the routed base, from the markers it
# ends with. The router's count climbed from 3,603 to 5,824 on reading
# route-16 and ten passes left 4,581 (run passes-1), so the flow makes its
# passes in one detailed route instead.
PASSES_DIR := $(FLOW_DIR)/passes

.PHONY: route-passes
route-passes: $(ROUTED_ODB)
	mkdir -p $(PASSES_DIR)
	ROUTED_ODB=$(FLOW_RESULTS)/5_2_route.odb OUT=$(PASSES_DIR) LOG=$(PASSES_DIR)/route.log ROUTE_END_ITERATION=9 \
	  $(OPENROAD) flow/route_passes.tcl > $(PASSES_DIR)/route.log 2>&1
	grep -h '^passes\|DRT-0199' $(PASSES_DIR)/route.log

congestion: $(PLACED_ODB)
	ODB=$(PLACED_ODB) REPORTS=$(FLOW_REPORTS) $(OPENROAD) flow/congestion.tcl | tee $(FLOW_LOGS)/congestion.log

# Channel A's units placed on their own in channel A, with the mirrored state
# row moved south until they stand at 70%, without and with the timing-driven
# mode. The floorplan database itself is left as it is.
COMPACT = ODB=$(FLOW_RESULTS)/2_floorplan.odb KIT_DIR=$(PTRK_KIT_DIR) CHANNEL_DENSITY=0.70

compact-timing: $(FLOW_RESULTS)/2_floorplan.odb
	mkdir -p $(FLOW_DIR)/compact
	$(COMPACT) TIMING_DRIVEN=0 REPORT=$(FLOW_DIR)/compact/wirelength.txt OUT_ODB=$(FLOW_DIR)/compact/wirelength.odb $(OPENROAD) scripts/compact_timing.tcl
	$(COMPACT) TIMING_DRIVEN=1 REPORT=$(FLOW_DIR)/compact/timing.txt OUT_ODB=$(FLOW_DIR)/compact/timing.odb $(OPENROAD) scripts/compact_timing.tcl
	cat $(FLOW_DIR)/compact/wirelength.txt $(FLOW_DIR)/compact/timing.txt

# CI places a netlist that overfills channel A until its area cut
# lands, so the band caps before the tree are reported there as pending and
# held by check-bands.
check-floorplan: $(GLOBAL_ODB)
	ODB=$(GLOBAL_ODB) BANDS=report SYNTH_STAT=$(PTRK_SYNTH_DIR)/flat_stat.txt $(OPENROAD) scripts/check_floorplan.tcl

check-bands: $(GLOBAL_ODB)
	ODB=$(GLOBAL_ODB) SYNTH_STAT=$(PTRK_SYNTH_DIR)/flat_stat.txt $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with one macro flipped,
# on one whose die has grown by a row, and on one with a scan link over a
# macro.
check-floorplan-fault: $(GLOBAL_ODB)
	mkdir -p $(FLOW_DIR)/fault
	ODB=$(GLOBAL_ODB) FAULT_ODB=$(FLOW_DIR)/fault/flipped.odb $(OPENROAD) tests/cases/flip_macro.tcl
	! ODB=$(FLOW_DIR)/fault/flipped.odb BANDS=report SYNTH_STAT=$(PTRK_SYNTH_DIR)/flat_stat.txt $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/fault/check.log 2>&1
	grep "^MISS  u_state4 orientation" $(FLOW_DIR)/fault/check.log
	ODB=$(GLOBAL_ODB) FAULT_ODB=$(FLOW_DIR)/fault/grown.odb $(OPENROAD) tests/cases/grow_outline.tcl
	! ODB=$(FLOW_DIR)/fault/grown.odb BANDS=report SYNTH_STAT=$(PTRK_SYNTH_DIR)/flat_stat.txt $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/fault/outline.log 2>&1
	grep "^MISS  die " $(FLOW_DIR)/fault/outline.log
	ODB=$(GLOBAL_ODB) FAULT_ODB=$(FLOW_DIR)/fault/crossing.odb $(OPENROAD) tests/cases/cross_link.tcl
	! ODB=$(FLOW_DIR)/fault/crossing.odb BANDS=report SYNTH_STAT=$(PTRK_SYNTH_DIR)/flat_stat.txt $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/fault/crossing.log 2>&1
	grep -E "^MISS  [0-9]+ scan links detour" $(FLOW_DIR)/fault/crossing.log
