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
PARTITION_BUILD ?= build/tracker
TRACKER_VIEWS ?= $(PARTITION_BUILD)/views
TRACKER_LEF   := $(TRACKER_VIEWS)/tracker.lef
TRACKER_LIB   := $(TRACKER_VIEWS)/tracker_ss.lib
TRACKER_LIBS  := $(TRACKER_LIB) $(TRACKER_VIEWS)/tracker_ff.lib
PLL_VIEWS     := views/cpr_pll.lef views/cpr_pll_ss.lib views/cpr_pll_ff.lib
TOP_MACRO_LIBS = $(TRACKER_LIB) views/cpr_pll_ss.lib

TOP_ENV = CPR_TOP_RESULTS=$(TOP_BUILD) CPR_TOP_NETLIST=$(TOP_BUILD)/synth/cpr_top.v \
          TRACKER_LEF=$(TRACKER_LEF) TRACKER_VIEWS=$(TRACKER_VIEWS)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-finish top-views top-picture \
        top-final-picture top-early top-signoff top-spef top-flat-timing top-clock-targets top-flat-timing-without-spef \
        top-flat-timing-gate-stopped \
        top-clock-targets-tight top-check-keepout top-check-keepout-bad top-check-channels top-check-channels-bad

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
TOP_FLOORPLAN_SCRIPTS := flow/cpr_top/libraries.tcl flow/cpr_top/floorplan.tcl flow/cpr_top/pdn.tcl \
                         flow/tracker/scan_swap.tcl flow/cpr_top/pin_table.tcl

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/synth/cpr_top.v .FORCE
	$(call stamp,$< $(TOP_FUNC_SDC) $(TRACKER_LEF) $(TRACKER_LIBS) $(PLL_VIEWS) $(TOP_FLOORPLAN_SCRIPTS),$(ROUTER_VERSION))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.stamp
	@rm -f $@ $(TOP_BUILD)/floorplan.def
	$(TOP_ENV) $(ROUTER_RUN) -log $(TOP_LOGS)/floorplan.log flow/cpr_top/floorplan.tcl > /dev/null

top-floorplan: $(TOP_BUILD)/floorplan.odb

# PLACEMENT
TOP_PLACE_SCRIPTS := flow/cpr_top/libraries.tcl flow/cpr_top/place.tcl flow/cpr_top/scan_chains.tcl

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/floorplan.odb .FORCE
	$(call stamp,$(TOP_BUILD)/floorplan.def $(TOP_FUNC_SDC) $(TOP_PLACE_SCRIPTS),$(ROUTER_VERSION))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.stamp
	@rm -f $@ $(TOP_BUILD)/place.def
	$(TOP_ENV) $(ROUTER_RUN) -log $(TOP_LOGS)/place.log flow/cpr_top/place.tcl > /dev/null
	@cat $(TOP_BUILD)/reports/place_summary.rpt

top-place: $(TOP_BUILD)/place.odb

# CLOCK TREE
# Hold is repaired in both modes from here on.
TOP_CTS_SCRIPTS := flow/cpr_top/libraries.tcl flow/cpr_top/shift_mode.tcl flow/cpr_top/cts.tcl

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/place.odb .FORCE
	$(call stamp,$(TOP_BUILD)/place.def $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TRACKER_LIBS) $(TOP_CTS_SCRIPTS),$(ROUTER_VERSION))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.stamp
	@rm -f $@ $(TOP_BUILD)/cts.def
	$(TOP_ENV) $(ROUTER_RUN) -log $(TOP_LOGS)/cts.log flow/cpr_top/cts.tcl > /dev/null
	@cat $(TOP_BUILD)/reports/cts_summary.rpt

top-cts: $(TOP_BUILD)/cts.odb

# ROUTING
TOP_ROUTE_SCRIPTS := flow/cpr_top/libraries.tcl flow/cpr_top/shift_mode.tcl flow/cpr_top/route.tcl

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/cts.odb .FORCE
	$(call stamp,$(TOP_BUILD)/cts.def $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_ROUTE_SCRIPTS),$(ROUTER_VERSION))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.stamp
	@rm -f $@ $(TOP_BUILD)/route.def
	$(TOP_ENV) $(ROUTER_RUN) -log $(TOP_LOGS)/route.log flow/cpr_top/route.tcl > /dev/null
	@cat $(TOP_BUILD)/reports/route_summary.rpt

top-route: $(TOP_BUILD)/route.odb

# ECO ON THE ROUTED DATABASE
# Hold in both modes and slew are judged again on the extracted routes, and only the nets of cells that the repair
# adds, resizes or moves are routed again. The extraction runs in a session of its own.
TOP_ECO_SCRIPTS := flow/cpr_top/libraries.tcl flow/cpr_top/shift_mode.tcl flow/cpr_top/eco.tcl
TOP_ECO_SPEF    := $(TOP_BUILD)/eco/route.spef

TOP_SPEF_LEFS = views/cpr_pll.lef $(TRACKER_LEF)

$(TOP_ECO_SPEF): $(TOP_BUILD)/route.odb scripts/extract_spef.tcl
	@mkdir -p $(@D)
	SPEF_DEF=$(TOP_BUILD)/route.def SPEF_LEFS="$(TOP_SPEF_LEFS)" SPEF_OUT=$@ $(SPEF_RUN) > $(TOP_LOGS)/eco_spef.log 2>&1

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/route.odb .FORCE
	$(call stamp,$(TOP_BUILD)/route.def $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_ECO_SCRIPTS),$(ROUTER_VERSION))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.stamp $(TOP_ECO_SPEF)
	@rm -f $@ $(TOP_BUILD)/eco.def
	$(TOP_ENV) ECO_DB=$(TOP_BUILD)/route.odb ECO_SPEF=$(TOP_ECO_SPEF) \
	  $(ROUTER_RUN) -log $(TOP_LOGS)/eco.log flow/cpr_top/eco.tcl > /dev/null
	@cat $(TOP_BUILD)/reports/eco_summary.rpt

top-eco: $(TOP_BUILD)/eco.odb

# FINAL DATABASE, NETLIST AND GDS
# The partitions' layout comes from their own GDS, and the PLL stays a black box without one.
TRACKER_GDS := $(PARTITION_BUILD)/final.gds

$(TOP_BUILD)/finish.stamp: $(TOP_BUILD)/eco.odb .FORCE
	$(call stamp,$(TOP_BUILD)/eco.def $(TRACKER_GDS) $(TRACKER_LEF) flow/cpr_top/finish.tcl scripts/merge_top_gds.py,$(ROUTER_VERSION))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/finish.stamp
	$(TOP_ENV) $(ROUTER_RUN) -log $(TOP_LOGS)/finish.log flow/cpr_top/finish.tcl > /dev/null
	$(PYTHON_EXE) scripts/merge_top_gds.py $(TOP_BUILD)/final.def $@ cpr_top $(TRACKER_LEF) $(TRACKER_GDS) > $(TOP_LOGS)/merge_gds.log

top-finish: $(TOP_BUILD)/final.gds

# HAND-OFF VIEWS
# Each corner is written in a session of its own, since with several loaded every model takes the slow clock-to-output.
# The models are timed from a copy of the functional constraints without set_driving_cell, which would otherwise count
# the port driver into every arc.
TOP_HANDOFF := $(TOP_BUILD)/handoff

$(TOP_BUILD)/views.stamp: $(TOP_BUILD)/final.gds .FORCE
	$(call stamp,$(TOP_BUILD)/final.def $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) flow/cpr_top/views.tcl scripts/extract_spef.tcl,$(ROUTER_VERSION))

# The models are timed on the same parasitics as the flat timing, which also go out as the hand-off SPEF. ASAP7 has one
# set of extraction rules, so one file serves every corner.
$(TOP_HANDOFF)/cpr_top.lef: $(TOP_BUILD)/views.stamp $(TOP_BUILD)/flat/cpr_top.spef
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_BUILD)/final.v $(TOP_BUILD)/flat/cpr_top.spef $(@D)/
	grep -v '^set_driving_cell' $(TOP_FUNC_SDC) > $(@D)/cpr_top_func_views.sdc
	for corner in slow typical fast; do \
	  $(TOP_ENV) VIEW_CORNER=$$corner VIEW_SDC=$(@D)/cpr_top_func_views.sdc VIEW_SPEF=$(@D)/cpr_top.spef \
	    $(ROUTER_RUN) -log $(TOP_LOGS)/views_$$corner.log flow/cpr_top/views.tcl > /dev/null || exit 1; \
	done

top-views: $(TOP_HANDOFF)/cpr_top.lef

# PICTURES AND EARLY CHECKS
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/cpr_top/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(THREADS) flow/cpr_top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1

top-picture: $(TOP_BUILD)/place.png

top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/cpr_top.toml --early $(TOP_BUILD)/place.def

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.gds flow/cpr_top/final_picture.tcl
	$(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(THREADS) flow/cpr_top/final_picture.tcl > $(TOP_LOGS)/final_picture.log 2>&1

top-final-picture: $(TOP_BUILD)/final.png

# SIGN-OFF OF TIMING AND LAYOUT
# The rule decks run only once the rest passes, since they take most of a run at this size.
TOP_SIGNOFF_NAME ?= final
TOP_SIGNOFF_CHECKS ?= timing,layout

top-signoff: $(TOP_BUILD)/final.gds
	signoff run signoff/cpr_top.toml -j $(THREADS) --only $(TOP_SIGNOFF_CHECKS) --out build/signoff/top-$(TOP_SIGNOFF_NAME)

# PARASITICS FOR FLAT TIMING
# One extraction of the partition, the one its timing views read, serves all eight copies.
FLAT_DIR := $(TOP_BUILD)/flat

$(FLAT_DIR)/cpr_top.spef: $(TOP_BUILD)/final.gds scripts/extract_spef.tcl
	@mkdir -p $(@D)
	SPEF_DEF=$(TOP_BUILD)/final.def SPEF_LEFS="$(TOP_SPEF_LEFS)" SPEF_OUT=$@ $(SPEF_RUN) > $(TOP_LOGS)/spef.log 2>&1

$(FLAT_DIR)/tracker.spef: $(PARTITION_BUILD)/views/tracker.spef
	@mkdir -p $(@D)
	cp $< $@

top-spef: $(FLAT_DIR)/cpr_top.spef $(FLAT_DIR)/tracker.spef

# FLAT TIMING AND CLOCK TARGETS
FLAT_ENV = FLAT_TOP_NETLIST=$(TOP_BUILD)/final.v FLAT_PARTITION_NETLIST=$(PARTITION_BUILD)/final.v \
           FLAT_TOP_SPEF=$(FLAT_DIR)/cpr_top.spef FLAT_PARTITION_SPEF=$(FLAT_DIR)/tracker.spef FLAT_REPORTS=$(FLAT_DIR)
FLAT_LINES := '^(flat|clock|insertion|clk_to|FAIL)'

# $(1) settings, $(2) script, $(3) log; the check's own exit status is kept.
define flat_check
	$(FLAT_ENV) $(1) $(ROUTER_RUN) -log $(TOP_LOGS)/$(3).log $(2) > /dev/null; status=$$?; \
	  grep -E $(FLAT_LINES) $(TOP_LOGS)/$(3).log; exit $$status
endef

top-flat-timing: top-spef
	$(call flat_check,FLAT_MODE=func FLAT_SDC=$(TOP_FUNC_SDC) FLAT_CORNERS="slow fast",scripts/flat_timing.tcl,flat_func)
	$(call flat_check,FLAT_MODE=shift FLAT_SDC=$(TOP_SHIFT_SDC) FLAT_CORNERS="slow fast",scripts/flat_timing.tcl,flat_shift)

# Forwarded clocks are judged with one corner loaded, because a session with two mixes their latencies.
top-clock-targets: top-spef
	$(call flat_check,FLAT_SDC=$(TOP_FUNC_SDC) FLAT_CORNERS=slow,scripts/clock_targets.tcl,clock_targets)

# Each check must fail on a bad input: flat timing without the top's parasitics, and the clock targets against a limit
# that the tree cannot meet.
top-flat-timing-without-spef: top-spef
	! ( $(call flat_check,FLAT_TOP_SPEF= FLAT_MODE=func FLAT_SDC=$(TOP_FUNC_SDC),scripts/flat_timing.tcl,flat_without_spef) )

# A clock gate held shut by case analysis must fail the check, which then finds flops without a clock.
top-flat-timing-gate-stopped: top-spef
	! ( $(call flat_check,FLAT_MODE=func FLAT_SDC="$(TOP_FUNC_SDC) tests/cases/gate_stopped/stop_gate.sdc",scripts/flat_timing.tcl,flat_gate_stopped) )
	grep -q 'FAIL: no clock edge passes the clock gate u_tracker_0/u_correlator.u_gate_pilots.u_cell' $(TOP_LOGS)/flat_gate_stopped.log

top-clock-targets-tight: top-spef
	! ( $(call flat_check,FLAT_SDC=$(TOP_FUNC_SDC) FLAT_CORNERS=slow CLOCK_INSERTION_LIMIT_PS=300,scripts/clock_targets.tcl,clock_targets_tight) )

# CHANNELS
# Plain channels are at most 12 um wide: those between the partitions and the one between the PLL halo and the
# partitions above it. The bad case widens the channel between partitions 0 and 1, which the check must name.
CHANNEL_CHECK := openroad -no_init -no_splash -exit scripts/check_channels.tcl

top-check-channels: $(TOP_BUILD)/final.gds
	CHECK_DEF=$(TOP_BUILD)/final.def TRACKER_LEF=$(TRACKER_LEF) $(CHANNEL_CHECK) > $(TOP_LOGS)/channels.log; status=$$?; \
	  grep -E '^(channels|FAIL)' $(TOP_LOGS)/channels.log; exit $$status

top-check-channels-bad: $(TOP_BUILD)/final.gds
	$(PYTHON_EXE) tests/cases/channels_bad/damage.py $(TOP_BUILD)/final.def $(TOP_BUILD)/channels_bad.def
	! CHECK_DEF=$(TOP_BUILD)/channels_bad.def TRACKER_LEF=$(TRACKER_LEF) $(CHANNEL_CHECK) > $(TOP_LOGS)/channels_bad.log
	@grep -E '^(channels|FAIL)' $(TOP_LOGS)/channels_bad.log
	@grep -q '^FAIL: partition_channel u_tracker_0 to u_tracker_1 is 13\.0[0-9] um' $(TOP_LOGS)/channels_bad.log

# PLL KEEP-OUT
KEEPOUT_CHECK := openroad -no_init -no_splash -exit scripts/check_keepout.tcl
KEEPOUT_LINES := '^(keepout|KEEPOUT)'

top-check-keepout: $(TOP_BUILD)/final.gds
	CHECK_DEF=$(TOP_BUILD)/final.def TRACKER_LEF=$(TRACKER_LEF) $(KEEPOUT_CHECK) > $(TOP_LOGS)/keepout.log; status=$$?; \
	  grep -E $(KEEPOUT_LINES) $(TOP_LOGS)/keepout.log; exit $$status

# The check must name each of the three offences put into the damaged copy.
top-check-keepout-bad: $(TOP_BUILD)/final.gds
	$(PYTHON_EXE) tests/cases/keepout_bad/damage.py $(TOP_BUILD)/final.def $(TOP_BUILD)/keepout_bad.def views/cpr_pll.lef
	! CHECK_DEF=$(TOP_BUILD)/keepout_bad.def TRACKER_LEF=$(TRACKER_LEF) $(KEEPOUT_CHECK) > $(TOP_LOGS)/keepout_bad.log
	@grep -E $(KEEPOUT_LINES) $(TOP_LOGS)/keepout_bad.log
	@grep -q '^keepout: cell u_pll_control\.lock_lost' $(TOP_LOGS)/keepout_bad.log
	@grep -q '^keepout: wire of \S*ref_clk on M5' $(TOP_LOGS)/keepout_bad.log
	@grep -q '^keepout: wire of rst_n on M4' $(TOP_LOGS)/keepout_bad.log
