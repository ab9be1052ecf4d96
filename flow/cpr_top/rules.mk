TOP_BUILD := build/cpr_top
TOP_LOGS  := $(TOP_BUILD)/logs

# SOURCES
# The partition stays a black box at this level, and its RTL file is read only for its ports.
TOP_RTL := rtl/cpr_pkg.sv rtl/cpr_tables_pkg.sv \
           rtl/clock_mux.sv rtl/clock_gate.sv rtl/bit_sync.sv rtl/reset_sync.sv \
           rtl/core_reset.sv rtl/pll_control.sv rtl/ahb_registers.sv rtl/config_apply.sv \
           rtl/sticky_flags.sv rtl/block_timer.sv rtl/fusion_half.sv rtl/fusion_engine.sv \
           rtl/cpr_pll.sv rtl/tracker.sv rtl/cpr_top.sv
TOP_FUNC_SDC  := constraints/cpr_top_func.sdc
TOP_SHIFT_SDC := constraints/cpr_top_shift.sdc
TRACKER_LEF   ?= build/tracker/views/tracker.lef
TRACKER_LIB   ?= build/tracker/views/tracker_ss.lib
PLL_VIEWS     := views/cpr_pll.lef views/cpr_pll_ss.lib
TOP_MACRO_LIBS = $(TRACKER_LIB) views/cpr_pll_ss.lib

TOP_ENV = CPR_TOP_RESULTS=$(TOP_BUILD) CPR_TOP_NETLIST=$(TOP_BUILD)/synth/cpr_top.v \
          TRACKER_LEF=$(TRACKER_LEF) TRACKER_LIB=$(TRACKER_LIB)

.PHONY: top-synth top-floorplan top-place top-picture top-early

# SYNTHESIS
$(TOP_BUILD)/synth.stamp: .FORCE
	$(call stamp,$(TOP_RTL) $(TOP_FUNC_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS),$(SYNTH_VERSION))

$(TOP_BUILD)/synth/cpr_top.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(@D) $(TOP_LOGS)
	MACRO_LIBS="$(TOP_MACRO_LIBS)" BLACKBOXES="tracker cpr_pll" \
	  $(SYNTH_RUN) cpr_top $(@D) $(TOP_FUNC_SDC) $(TOP_RTL) > $(TOP_LOGS)/synth.log 2>&1 || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(TOP_LOGS)/synth.log || true

top-synth: $(TOP_BUILD)/synth/cpr_top.v

# FLOORPLAN AND POWER GRID
TOP_FLOORPLAN_SCRIPTS := flow/cpr_top/libraries.tcl flow/cpr_top/floorplan.tcl flow/cpr_top/pdn.tcl

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth/cpr_top.v .FORCE
	$(call stamp,$< $(TOP_FUNC_SDC) $(TRACKER_LEF) $(TRACKER_LIB) $(PLL_VIEWS) $(TOP_FLOORPLAN_SCRIPTS),$(ROUTER_VERSION))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@rm -f $@ $(TOP_BUILD)/floorplan.def
	$(TOP_ENV) $(ROUTER_RUN) -log $(TOP_LOGS)/floorplan.log flow/cpr_top/floorplan.tcl > /dev/null

top-floorplan: $(TOP_BUILD)/floorplan.odb

# PLACEMENT
TOP_PLACE_SCRIPTS := flow/cpr_top/libraries.tcl flow/cpr_top/place.tcl

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.odb .FORCE
	$(call stamp,$(TOP_BUILD)/floorplan.def $(TOP_FUNC_SDC) $(TOP_PLACE_SCRIPTS),$(ROUTER_VERSION))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	@rm -f $@ $(TOP_BUILD)/place.def
	$(TOP_ENV) $(ROUTER_RUN) -log $(TOP_LOGS)/place.log flow/cpr_top/place.tcl > /dev/null
	@cat $(TOP_BUILD)/reports/place_summary.rpt

top-place: $(TOP_BUILD)/place.odb

# PICTURES AND EARLY CHECKS
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/cpr_top/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(THREADS) flow/cpr_top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1

top-picture: $(TOP_BUILD)/place.png

top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/cpr_top.toml --early $(TOP_BUILD)/place.def
