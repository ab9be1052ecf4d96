# FUNCTIONAL ECO ON THE ROUTED PARTITION
# The patches in eco/ are applied to a copy of the sources, the copy is synthesized with the flow's
# script, and the logic difference goes into the routed database that make builds from the
# unpatched sources, which stays as it is. With no patch in eco/ there is no ECO to build.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_BUILD   := $(ECO_DIR)/tracker
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb models tests constraints designs views scripts flow tools Makefile $(wildcard *.mk)
ECO_SDC     := $(ECO_SRC)/constraints/tracker_func.sdc
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
                 $(ECO_SRC)/designs/tracker.json))
ECO_ENV      = BUILD_DIR=$(ECO_BUILD) FUNC_SDC=$(ECO_SDC) NETLIST=$(ECO_BUILD)/synth/tracker.v

.PHONY: eco eco-source eco-synth eco-cones eco-cones-bad eco-frozen-table-bad eco-tracker eco-equiv eco-scan-shift eco-scan-shift-bad eco-clean eco-top-synth eco-top-cones eco-top
eco: eco-tracker

# PATCHED SOURCES
$(ECO_DIR)/source.stamp: .FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(shell patch --version | head -1))

$(ECO_SRC)/applied: $(ECO_DIR)/source.stamp
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -a $(ECO_COPIED) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch < $$file || exit 1; \
	done
	@touch $@

eco-source: $(ECO_SRC)/applied

# SYNTHESIS OF THE PATCHED RTL
$(ECO_BUILD)/synth.stamp: $(ECO_SRC)/applied .FORCE
	$(call stamp,$(ECO_RTL) $(ECO_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT),$(SYNTH_VERSION))

$(ECO_BUILD)/synth/tracker.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(@D) $(ECO_LOGS)
	rm -rf $(@D)/stages
	$(SYNTH_RUN) tracker $(@D) $(ECO_SDC) $(ECO_RTL) > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_LOGS)/synth.log

eco-synth: $(ECO_BUILD)/synth/tracker.v

# LOGIC DIFFERENCE
# Synthesis maps unchanged logic anew after any edit, so a cone that differs in structure is
# compared by function before its register counts as changed.
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
              asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
              fakeregfile_128x64.lef fakeregfile_64x64.lef)

# Instances whose cones the prover may leave open and the layout then keeps. None: a cone that
# synthesis mapped anew and the prover leaves open is taken from the new synthesis, since the
# sign-off's equivalence check could not decide such cones either (223 registers, multipliers of the
# corrector and the interpolator's inverse).
ECO_INSTANCES :=

# $(1) frozen netlist, $(2) new netlist, $(3) layout netlist, $(4) patch, $(5) report
eco_cones = $(PYTHON_EXE) scripts/eco_cones.py $(1) $(2) --layout $(3) --lef $(ECO_LEFS) --liberty $(EQUIV_LIBS) \
              --patch $(4) --report $(5) --patched $(ECO_INSTANCES)

$(ECO_BUILD)/cones.stamp: $(ECO_BUILD)/synth/tracker.v $(BUILD)/route.odb .FORCE
	$(call stamp,$(BUILD)/synth/tracker.v $(ECO_BUILD)/synth/tracker.v $(BUILD)/route.v scripts/eco_cones.py,$(EQUIV_LIBS) patched: $(ECO_INSTANCES))

$(ECO_BUILD)/cones.txt: $(ECO_BUILD)/cones.stamp
	@mkdir -p $(ECO_BUILD)/reports
	$(call eco_cones,$(BUILD)/synth/tracker.v,$(ECO_BUILD)/synth/tracker.v,$(BUILD)/route.v,$@,$(ECO_BUILD)/reports/cones.rpt)

eco-cones: $(ECO_BUILD)/cones.txt

# A layout netlist that lacks one register of the frozen netlist belongs to another build.
eco-cones-bad: $(ECO_BUILD)/cones.txt
	sed 's/u_refiner\.sym_out_valid\$$_SDFF_PP0_/u_refiner.sym_out_valid_lost/' $(BUILD)/route.v > $(ECO_BUILD)/route_bad.v
	! $(call eco_cones,$(BUILD)/synth/tracker.v,$(ECO_BUILD)/synth/tracker.v,$(ECO_BUILD)/route_bad.v,$(ECO_BUILD)/cones_bad.txt,$(ECO_BUILD)/reports/cones_bad.rpt) \
	  2> $(ECO_BUILD)/cones_bad.log
	@cat $(ECO_BUILD)/cones_bad.log
	@grep -q 'FAILED: register u_refiner.sym_out_valid.* is missing from the layout' $(ECO_BUILD)/cones_bad.log

# ECO ON THE ROUTED DATABASE
# The frozen parasitics give the slack before the change.
ECO_SCRIPTS := $(FLOW_COMMON) flow/tracker/eco_functional.tcl flow/eco_patch.tcl $(ROUTER_HOOKS)

$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/cones.txt $(BUILD)/views/tracker.spef .FORCE
	$(call stamp,$(ECO_BUILD)/cones.txt $(BUILD)/route.def $(BUILD)/views/tracker.spef $(ECO_SDC) $(ECO_SCRIPTS),$(ROUTER_VERSION))

$(ECO_BUILD)/route.odb: $(ECO_BUILD)/eco.stamp
	@mkdir -p $(ECO_LOGS)
	$(ECO_ENV) ECO_DB=$(BUILD)/route.odb ECO_SPEF=$(BUILD)/views/tracker.spef ECO_PATCH=$(ECO_BUILD)/cones.txt \
	  ECO_HOOKS=$(ROUTER_HOOKS) $(ROUTER_RUN) -log $(ECO_LOGS)/eco.log flow/tracker/eco_functional.tcl > /dev/null
	@cat $(ECO_BUILD)/reports/eco_summary.rpt

# FINAL DATABASE, NETLIST AND GDS
$(ECO_BUILD)/finish.stamp: $(ECO_BUILD)/route.odb .FORCE
	$(call stamp,$(ECO_BUILD)/route.def $(FINISH_SCRIPTS),$(ROUTER_VERSION))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/finish.stamp
	$(ECO_ENV) $(ROUTER_RUN) -log $(ECO_LOGS)/finish.log flow/tracker/finish.tcl > /dev/null
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO_BUILD)/final.def $@ tracker > $(ECO_LOGS)/merge_gds.log

# PARASITICS, TIMING AND VIEWS
$(ECO_BUILD)/views/tracker.spef: $(ECO_BUILD)/final.gds scripts/extract_spef.tcl
	@mkdir -p $(@D)
	SPEF_DEF=$(ECO_BUILD)/final.def SPEF_LEFS= SPEF_OUT=$@ $(SPEF_RUN) > $(ECO_LOGS)/spef.log 2>&1

$(ECO_BUILD)/reports/timing.rpt: $(ECO_BUILD)/views/tracker.spef flow/tracker/timing.tcl
	$(ECO_ENV) TIMING_SPEF=$< TIMING_SUMMARY=$@ $(ROUTER_RUN) -log $(ECO_LOGS)/timing.log flow/tracker/timing.tcl > /dev/null
	@cat $@

$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/final.gds .FORCE
	$(call stamp,$(ECO_BUILD)/final.def $(ECO_SDC) $(VIEW_SCRIPTS) scripts/extract_spef.tcl,$(ROUTER_VERSION))

$(ECO_BUILD)/views/tracker.lef: $(ECO_BUILD)/views.stamp $(ECO_BUILD)/views/tracker.spef
	grep -v '^set_driving_cell' $(ECO_SDC) > $(ECO_BUILD)/views/tracker_func_views.sdc
	for corner in slow typical fast; do \
	  $(ECO_ENV) FUNC_SDC=$(ECO_BUILD)/views/tracker_func_views.sdc VIEW_CORNER=$$corner VIEW_SPEF=$(ECO_BUILD)/views/tracker.spef \
	    $(ROUTER_RUN) -log $(ECO_LOGS)/views_$$corner.log flow/tracker/views.tcl > /dev/null || exit 1; \
	done

# The ECO configuration's [frozen] table, which sign-off compares with the committed copy.
$(ECO_BUILD)/frozen.toml: $(ECO_BUILD)/route.odb scripts/eco_frozen_table.py
	$(PYTHON_EXE) scripts/eco_frozen_table.py $(BUILD)/route.def $(ECO_BUILD)/reports/eco_removed.txt $@

# An empty list of removed cells is not an ECO stage's output.
eco-frozen-table-bad:
	@mkdir -p $(ECO_BUILD)
	: > $(ECO_BUILD)/removed_bad.txt
	! $(PYTHON_EXE) scripts/eco_frozen_table.py $(BUILD)/route.def $(ECO_BUILD)/removed_bad.txt $(ECO_BUILD)/frozen_bad.toml

eco-tracker: $(ECO_BUILD)/views/tracker.lef $(ECO_BUILD)/reports/timing.rpt $(ECO_BUILD)/frozen.toml

# EQUIVALENCE WITH THE PATCHED RTL
eco-equiv: $(ECO_BUILD)/final.gds
	$(call equiv_run,$(ECO_BUILD)/final.v,$(ECO_BUILD)/equiv,$(ECO_BUILD)/synth/stages,$(ECO_RTL))

# SCAN SHIFT
# The same bench as the frozen partition's, which takes the chain lengths from the flop count.
ECO_SCAN_DIR := $(ECO_BUILD)/scan

$(ECO_SCAN_DIR)/tracker.v: $(ECO_BUILD)/final.gds
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' $(ECO_BUILD)/final.v > $@

eco-scan-shift: $(ECO_SCAN_DIR)/tracker.v
	@$(call scan_shift,$<,$(ECO_SCAN_DIR)/shift.log) || { tail -20 $(ECO_SCAN_DIR)/shift.log; exit 1; }
	@grep -E '^(chain|scan shift)' $(ECO_SCAN_DIR)/shift.log

eco-scan-shift-bad: $(ECO_SCAN_DIR)/tracker.v
	sed -f tests/cases/scan_bad/damage.sed $< > $(ECO_SCAN_DIR)/tracker_bad.v
	! $(call scan_shift,$(ECO_SCAN_DIR)/tracker_bad.v,$(ECO_SCAN_DIR)/shift_bad.log)
	@grep -E '^(chain|scan shift)' $(ECO_SCAN_DIR)/shift_bad.log
	@grep -q 'scan shift FAILED' $(ECO_SCAN_DIR)/shift_bad.log

eco-clean:
	rm -rf $(ECO_DIR)

# TOP LEVEL
# The top takes the partition's new views, and its own logic difference goes into the frozen
# routed top database in the same way.
ECO_TOP_BUILD   := $(ECO_DIR)/cpr_top
ECO_TOP_LOGS    := $(ECO_TOP_BUILD)/logs
ECO_TOP_RTL     := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_TOP_SDC     := $(ECO_SRC)/$(TOP_FUNC_SDC)
ECO_VIEWS       := $(ECO_BUILD)/views
ECO_TOP_ENV      = CPR_TOP_RESULTS=$(ECO_TOP_BUILD) CPR_TOP_NETLIST=$(ECO_TOP_BUILD)/synth/cpr_top.v \
                   TRACKER_LEF=$(ECO_VIEWS)/tracker.lef TRACKER_VIEWS=$(ECO_VIEWS)
ECO_TOP_INSTANCES :=

$(ECO_TOP_BUILD)/synth.stamp: $(ECO_SRC)/applied $(ECO_VIEWS)/tracker.lef .FORCE
	$(call stamp,$(ECO_TOP_RTL) $(ECO_TOP_SDC) $(SDC_HELPER) $(SYNTH_SCRIPT) $(ECO_VIEWS)/tracker_ss.lib views/cpr_pll_ss.lib,$(SYNTH_VERSION))

$(ECO_TOP_BUILD)/synth/cpr_top.v: $(ECO_TOP_BUILD)/synth.stamp
	@mkdir -p $(@D) $(ECO_TOP_LOGS)
	rm -rf $(@D)/stages
	MACRO_LIBS="$(ECO_VIEWS)/tracker_ss.lib views/cpr_pll_ss.lib" BLACKBOXES="tracker cpr_pll" \
	  $(SYNTH_RUN) cpr_top $(@D) $(ECO_TOP_SDC) $(ECO_TOP_RTL) > $(ECO_TOP_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_TOP_LOGS)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(ECO_TOP_LOGS)/synth.log || true

eco-top-synth: $(ECO_TOP_BUILD)/synth/cpr_top.v

eco_top_cones = $(PYTHON_EXE) scripts/eco_cones.py $(1) $(2) --module cpr_top --layout $(3) \
                  --lef $(ECO_LEFS) $(TRACKER_LEF) views/cpr_pll.lef --liberty $(EQUIV_LIBS) \
                  --patch $(4) --report $(5) --patched $(ECO_TOP_INSTANCES)

$(ECO_TOP_BUILD)/cones.stamp: $(ECO_TOP_BUILD)/synth/cpr_top.v $(TOP_BUILD)/final.gds .FORCE
	$(call stamp,$(TOP_BUILD)/synth/cpr_top.v $(ECO_TOP_BUILD)/synth/cpr_top.v $(TOP_BUILD)/final.v $(TRACKER_LEF) scripts/eco_cones.py,$(EQUIV_LIBS) patched: $(ECO_TOP_INSTANCES))

$(ECO_TOP_BUILD)/cones.txt: $(ECO_TOP_BUILD)/cones.stamp
	@mkdir -p $(ECO_TOP_BUILD)/reports
	$(call eco_top_cones,$(TOP_BUILD)/synth/cpr_top.v,$(ECO_TOP_BUILD)/synth/cpr_top.v,$(TOP_BUILD)/final.v,$@,$(ECO_TOP_BUILD)/reports/cones.rpt)

eco-top-cones: $(ECO_TOP_BUILD)/cones.txt

# The top's ECO starts from the frozen top's final database and its extraction.
ECO_TOP_SCRIPTS := flow/cpr_top/libraries.tcl flow/cpr_top/shift_mode.tcl flow/cpr_top/eco_functional.tcl flow/eco_patch.tcl \
                   flow/cpr_top/eco_scan_enable.tcl flow/cpr_top/eco_clock_leaves.tcl flow/cpr_top/eco_steps.tcl $(ROUTER_HOOKS)

$(ECO_TOP_BUILD)/eco.stamp: $(ECO_TOP_BUILD)/cones.txt $(FLAT_DIR)/cpr_top.spef .FORCE
	$(call stamp,$(ECO_TOP_BUILD)/cones.txt $(TOP_BUILD)/final.def $(FLAT_DIR)/cpr_top.spef $(ECO_TOP_SDC) $(ECO_SRC)/$(TOP_SHIFT_SDC) \
	  $(ECO_VIEWS)/tracker_ss.lib $(ECO_VIEWS)/tracker_ff.lib $(ECO_TOP_SCRIPTS),$(ROUTER_VERSION))

$(ECO_TOP_BUILD)/eco.odb: $(ECO_TOP_BUILD)/eco.stamp
	@mkdir -p $(ECO_TOP_LOGS)
	$(ECO_TOP_ENV) ECO_DB=$(TOP_BUILD)/final.odb ECO_SPEF=$(FLAT_DIR)/cpr_top.spef ECO_PATCH=$(ECO_TOP_BUILD)/cones.txt \
	  ECO_SDC=$(ECO_TOP_SDC) ECO_HOOKS=$(ROUTER_HOOKS) $(ROUTER_RUN) -log $(ECO_TOP_LOGS)/eco.log flow/cpr_top/eco_functional.tcl > /dev/null
	$(ECO_TOP_ENV) ECO_SDC=$(ECO_TOP_SDC) $(ROUTER_RUN) -log $(ECO_TOP_LOGS)/eco_scan_enable.log \
	  flow/cpr_top/eco_scan_enable.tcl > /dev/null || { rm -f $@; exit 1; }
	$(ECO_TOP_ENV) ECO_SDC=$(ECO_TOP_SDC) ECO_PATCH=$(ECO_TOP_BUILD)/cones.txt $(ROUTER_RUN) -log $(ECO_TOP_LOGS)/eco_clock_leaves.log \
	  flow/cpr_top/eco_clock_leaves.tcl > /dev/null || { rm -f $@; exit 1; }
	@cat $(ECO_TOP_BUILD)/reports/eco_summary.rpt

# From the ECO stage on, the top's own rules finish, extract and write the views, and the own checks
# run on the ECO's databases of both levels. Make takes the ECO stage's database as it stands.
ECO_TOP_MAKE = $(MAKE) -o $(ECO_TOP_BUILD)/eco.odb -o $(ECO_BUILD)/route.odb \
                 TOP_BUILD=$(ECO_TOP_BUILD) PARTITION_BUILD=$(ECO_BUILD) TEST_BUILD=$(ECO_DIR)/tests

# The top configuration's [frozen] table.
$(ECO_TOP_BUILD)/frozen.toml: $(ECO_TOP_BUILD)/eco.odb scripts/eco_frozen_table.py
	$(PYTHON_EXE) scripts/eco_frozen_table.py $(TOP_BUILD)/final.def $(ECO_TOP_BUILD)/reports/eco_removed.txt $@

eco-top: $(ECO_TOP_BUILD)/eco.odb $(ECO_TOP_BUILD)/frozen.toml $(ECO_VIEWS)/tracker.lef
	$(ECO_TOP_MAKE) top-finish top-views top-spef

# HAND-OFF OF THE ECO
# The collection of make handoff, taken from the ECO's databases of both levels into a folder of its
# own. Make takes both levels' final databases as they stand.
ECO_HANDOFF := $(ECO_DIR)/handoff

eco-handoff: eco-top
	$(ECO_TOP_MAKE) -o $(ECO_BUILD)/final.gds -o $(ECO_BUILD)/finish.stamp handoff \
	  BUILD=$(ECO_BUILD) HANDOFF=$(ECO_HANDOFF) HANDOFF_SDC=$(ECO_DIR)/handoff_sdc

.PHONY: eco-handoff

# OWN CHECKS ON THE ECO
# Flat timing, clock targets, top scan shift, SLVT share, keep-out and the model check run on the
# ECO's databases of both levels. The RTL checks (latency probe, four-state reset check and strobe
# check) run in the patched copy of the sources, with a build folder of its own there.
ECO_LAYOUT_CHECKS := top-flat-timing top-clock-targets top-scan-shift vt-share top-check-keepout model-check
ECO_RTL_CHECKS    := latency xcheck strobe-check

$(addprefix eco-,$(ECO_LAYOUT_CHECKS)): eco-%: eco-top
	$(ECO_TOP_MAKE) $*

$(addprefix eco-,$(ECO_RTL_CHECKS)): eco-%: $(ECO_SRC)/applied
	$(MAKE) -C $(ECO_SRC) $*

.PHONY: $(addprefix eco-,$(ECO_LAYOUT_CHECKS) $(ECO_RTL_CHECKS))
