THREADS ?= 8
PYTHON_EXE ?= python3
BUILD   := build/tracker
LOGS    := $(BUILD)/logs

include tools/tools.mk
-include flow/cpr_top/rules.mk
-include tests/rules.mk
include ci.mk
include signoff.mk
include handoff.mk
include eco.mk

# SOURCES
TRACKER_RTL ?= $(shell python3 -c 'import json; print(*json.load(open("designs/tracker.json"))["files"])')
FUNC_SDC    := constraints/tracker_func.sdc
SDC_HELPER  := /opt/signoff/sdc.tcl
FLOW_COMMON := flow/tracker/setup.tcl flow/tracker/settings.tcl

STAGE_ENV = BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) NETLIST=$(BUILD)/synth/tracker.v

.PHONY: all synth floorplan place cts route finish views picture equiv early check-floorplan clean signoff ci
all: place

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and its settings, and is rewritten only when they
# change, so a stage is redone on new content and not on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.FORCE:

# SYNTHESIS
$(BUILD)/synth.stamp: .FORCE
	$(call stamp,$(TRACKER_RTL) $(FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT),$(SYNTH_VERSION))

$(BUILD)/synth/tracker.v: $(BUILD)/synth.stamp
	@mkdir -p $(@D) $(LOGS)
	$(SYNTH_RUN) tracker $(@D) $(FUNC_SDC) $(TRACKER_RTL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(LOGS)/synth.log

synth: $(BUILD)/synth/tracker.v

# FLOORPLAN, SCAN SWAP, POWER GRID AND PINS
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/tracker/floorplan.tcl flow/tracker/scan_swap.tcl \
                     flow/tracker/pdn.tcl flow/tracker/pins.tcl flow/tracker/pin_table.tcl

$(BUILD)/floorplan.stamp: $(BUILD)/synth/tracker.v .FORCE
	$(call stamp,$< $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),$(ROUTER_VERSION))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	@mkdir -p $(LOGS)
	$(STAGE_ENV) $(ROUTER_RUN) -log $(LOGS)/floorplan.log flow/tracker/floorplan.tcl > /dev/null

floorplan: $(BUILD)/floorplan.odb

# PLACEMENT AND SCAN STITCHING
PLACE_SCRIPTS := $(FLOW_COMMON) flow/tracker/place.tcl flow/tracker/scan_stitch.tcl

$(BUILD)/place.stamp: $(BUILD)/floorplan.odb .FORCE
	$(call stamp,$(BUILD)/floorplan.def $(FUNC_SDC) $(PLACE_SCRIPTS),$(ROUTER_VERSION))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(STAGE_ENV) $(ROUTER_RUN) -log $(LOGS)/place.log flow/tracker/place.tcl > /dev/null
	@cat $(BUILD)/reports/place_summary.rpt

place: $(BUILD)/place.odb

# CLOCK TREE
CTS_SCRIPTS := $(FLOW_COMMON) flow/tracker/cts.tcl

$(BUILD)/cts.stamp: $(BUILD)/place.odb .FORCE
	$(call stamp,$(BUILD)/place.def $(FUNC_SDC) $(CTS_SCRIPTS),$(ROUTER_VERSION))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(STAGE_ENV) $(ROUTER_RUN) -log $(LOGS)/cts.log flow/tracker/cts.tcl > /dev/null
	@cat $(BUILD)/reports/cts_summary.rpt

cts: $(BUILD)/cts.odb

# ROUTING
ROUTE_SCRIPTS := $(FLOW_COMMON) flow/tracker/route.tcl

$(BUILD)/route.stamp: $(BUILD)/cts.odb .FORCE
	$(call stamp,$(BUILD)/cts.def $(FUNC_SDC) $(ROUTE_SCRIPTS),$(ROUTER_VERSION))

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(STAGE_ENV) $(ROUTER_RUN) -log $(LOGS)/route.log flow/tracker/route.tcl > /dev/null
	@cat $(BUILD)/reports/route_summary.rpt

route: $(BUILD)/route.odb

# FINAL DATABASE, NETLIST AND GDS
FINISH_SCRIPTS := $(FLOW_COMMON) flow/tracker/finish.tcl scripts/merge_gds.py

$(BUILD)/finish.stamp: $(BUILD)/route.odb .FORCE
	$(call stamp,$(BUILD)/route.def $(FINISH_SCRIPTS),$(ROUTER_VERSION))

$(BUILD)/final.gds: $(BUILD)/finish.stamp
	$(STAGE_ENV) $(ROUTER_RUN) -log $(LOGS)/finish.log flow/tracker/finish.tcl > /dev/null
	$(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/final.def $@ tracker > $(LOGS)/merge_gds.log

finish: $(BUILD)/final.gds

# PARASITICS
# Parasitics come from the extractor that sign-off runs, read from the DEF, because the router's own extraction
# gives long coupled wires less slew (scripts/extract_spef.tcl). ASAP7 has one set of rules for every corner.
SPEF_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit scripts/extract_spef.tcl

$(BUILD)/views/tracker.spef: $(BUILD)/final.gds scripts/extract_spef.tcl
	@mkdir -p $(@D)
	SPEF_DEF=$(BUILD)/final.def SPEF_LEFS= SPEF_OUT=$@ $(SPEF_RUN) > $(LOGS)/spef.log 2>&1

# ABSTRACT AND TIMING VIEWS
VIEW_SCRIPTS := $(FLOW_COMMON) flow/tracker/views.tcl

$(BUILD)/views.stamp: $(BUILD)/final.gds .FORCE
	$(call stamp,$(BUILD)/final.def $(FUNC_SDC) $(VIEW_SCRIPTS) scripts/extract_spef.tcl,$(ROUTER_VERSION))

# The models are timed from a copy of the functional constraints without set_driving_cell, which would otherwise count
# the port driver into every arc and hide hold at the top. Each corner is written in a session of its own.
$(BUILD)/views/tracker.lef: $(BUILD)/views.stamp $(BUILD)/views/tracker.spef
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(BUILD)/views/tracker_func_views.sdc
	for corner in slow typical fast; do \
	  $(STAGE_ENV) FUNC_SDC=$(BUILD)/views/tracker_func_views.sdc VIEW_CORNER=$$corner VIEW_SPEF=$(BUILD)/views/tracker.spef \
	    $(ROUTER_RUN) -log $(LOGS)/views_$$corner.log flow/tracker/views.tcl > /dev/null || exit 1; \
	done

views: $(BUILD)/views/tracker.lef

# CHECKS
LAYOUT_CHECK := openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan.def $(LAYOUT_CHECK)
	CHECK_STAGE=place CHECK_DEF=$(BUILD)/place.def $(LAYOUT_CHECK)

# Drawn by OpenROAD from the DEF, since the router draws no pictures and its database is its own.
picture: $(BUILD)/final.gds
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/tracker.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

equiv: $(BUILD)/place.odb
	$(call equiv_run,$(BUILD)/place.v,$(BUILD)/equiv,$(BUILD)/synth/stages,$(TRACKER_RTL))

# SCAN SHIFT
# The kit's cell models are RVT only, and the flavors differ in timing alone, so the netlist copy
# takes every cell as its RVT twin.
SCAN_DIR    := $(BUILD)/scan
SCAN_BENCH  := tests/scan/tracker_shift_tb.sv
CELL_MODELS  = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SRAM_MODELS := models/fakeregfile_128x64.v models/fakeregfile_64x64.v

$(SCAN_DIR)/tracker.v: $(BUILD)/final.gds
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' $(BUILD)/final.v > $@

# $(1) netlist, $(2) log. The bench takes the chain lengths from the count of scan flops.
scan_shift = $(call netlist_sim,tracker_shift_tb,+scan_flops=$$(grep -c '^ *SDFH' $(1)) \
               $(SCAN_BENCH) $(1) $(SRAM_MODELS) $(CELL_MODELS)) > $(2) 2>&1

scan-shift: $(SCAN_DIR)/tracker.v
	@$(call scan_shift,$<,$(SCAN_DIR)/shift.log) || { tail -20 $(SCAN_DIR)/shift.log; exit 1; }
	@grep -E '^(chain|scan shift)' $(SCAN_DIR)/shift.log

# One SI tied to scan_en cuts its chain, which the shift must report.
scan-shift-bad: $(SCAN_DIR)/tracker.v
	sed -f tests/cases/scan_bad/damage.sed $< > $(SCAN_DIR)/tracker_bad.v
	! $(call scan_shift,$(SCAN_DIR)/tracker_bad.v,$(SCAN_DIR)/shift_bad.log)
	@grep -E '^(chain|scan shift)' $(SCAN_DIR)/shift_bad.log
	@grep -q 'scan shift FAILED' $(SCAN_DIR)/shift_bad.log

.PHONY: scan-shift scan-shift-bad

# WORKLOAD POWER
# The testbench's workload run on a stage's netlist gives the activity of partition 0, and the router's power
# report reads it at the typical corner, to judge a layout idea between stages. The SRAM power that the sign-off
# limits add is not in it. The bench's clock order is fixed as in make clock-order, so that the run passes.
POWER_STAGE ?= route
POWER_DIR_LAYOUT := $(BUILD)/power
POWER_SIM_FILES   = $(filter-out rtl/tracker.sv,$(TOP_SIM_RTL)) $(TOP_SIM_MODELS) \
                    $(filter tb/%,$(CLOCK_ORDER_BENCH)) tests/xstate/bench_clock_order.sv tests/power/workload_dump.sv

$(POWER_DIR_LAYOUT)/$(POWER_STAGE).vcd: $(BUILD)/$(POWER_STAGE).odb
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' $(BUILD)/$(POWER_STAGE).v > $(@D)/$(POWER_STAGE)_tracker.v
	printf '%s\n' $(POWER_SIM_FILES) $(@D)/$(POWER_STAGE)_tracker.v > $(@D)/files.f
	$(call netlist_sim,cpr_tb,+test=workload +late_clock=eq +dump_file=$@ -f $(@D)/files.f $(addprefix -v ,$(CELL_MODELS))) \
	  > $(@D)/$(POWER_STAGE)_sim.log 2>&1 || { tail -20 $(@D)/$(POWER_STAGE)_sim.log; exit 1; }
	@grep -q 'BENCH PASS' $(@D)/$(POWER_STAGE)_sim.log

power-report: $(POWER_DIR_LAYOUT)/$(POWER_STAGE).vcd
	$(STAGE_ENV) VIEW_CORNER=typical POWER_STAGE=$(POWER_STAGE) POWER_VCD=$< \
	  $(ROUTER_RUN) -log $(LOGS)/power_$(POWER_STAGE).log flow/tracker/power.tcl > /dev/null
	@sed -n '/^Group/,/^Total/p' $(BUILD)/reports/power_$(POWER_STAGE).rpt

.PHONY: power-report

early: $(BUILD)/place.odb
	signoff run signoff/tracker.toml --early $(BUILD)/place.def

# SIGN-OFF AND CI
# The integration rules add their own recipes to these double-colon targets.
signoff::
ci::

clean:
	rm -rf $(BUILD)
