HANDOFF := build/handoff
comma := ,

.PHONY: handoff handoff-sdc model-check model-check-bad

# HAND-OFF CONSTRAINTS
# The project's SDC sets its port budgets at the layout's mean clock arrival through a helper of the sign-off command,
# which the chip team does not have. Each is read once on its level's final netlist and parasitics and written out
# again with the register that the helper chose named in place.
HANDOFF_SDC := build/handoff_sdc
HANDOFF_SDC_RUN = $(ROUTER_RUN) -log $(HANDOFF_SDC)/$(1).log scripts/handoff_sdc.tcl > /dev/null

$(HANDOFF_SDC)/cpr_top_%.sdc: constraints/cpr_top_%.sdc $(TOP_BUILD)/final.gds $(TOP_BUILD)/flat/cpr_top.spef $(TRACKER_LIB) scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	SDC_TOP=cpr_top SDC_NETLIST=$(TOP_BUILD)/final.v SDC_SPEF=$(TOP_BUILD)/flat/cpr_top.spef SDC_IN=$< SDC_OUT=$@ \
	  SDC_LIBS="$(TRACKER_LIB) views/cpr_pll_ss.lib" $(call HANDOFF_SDC_RUN,cpr_top_$*)

$(HANDOFF_SDC)/tracker_%.sdc: constraints/tracker_%.sdc $(BUILD)/final.gds $(BUILD)/views/tracker.spef scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	SDC_TOP=tracker SDC_NETLIST=$(BUILD)/final.v SDC_SPEF=$(BUILD)/views/tracker.spef SDC_IN=$< SDC_OUT=$@ \
	  $(call HANDOFF_SDC_RUN,tracker_$*)

handoff-sdc: $(foreach name,cpr_top_func cpr_top_shift tracker_func tracker_shift,$(HANDOFF_SDC)/$(name).sdc)

# HAND-OFF COLLECTION
# Each entry names the make target that writes a file, the file, its name in the collection, and the stamp or layout
# that it must not be older than. The collection only copies, so a missing or older file names the target to run.
# ASAP7 has one set of extraction rules, so each level's one SPEF goes out under the name of every corner. The
# partition's is the extraction that flat timing reads.
HANDOFF_TOP = \
  top-finish,$(TOP_BUILD)/final.gds,cpr_top/cpr_top.gds,$(TOP_BUILD)/finish.stamp \
  top-views,$(TOP_HANDOFF)/cpr_top.lef,cpr_top/cpr_top.lef,$(TOP_BUILD)/views.stamp \
  $(foreach corner,ss tt ff,top-views,$(TOP_HANDOFF)/cpr_top_$(corner).lib,cpr_top/cpr_top_$(corner).lib,$(TOP_BUILD)/views.stamp) \
  $(foreach corner,ss tt ff,top-views,$(TOP_HANDOFF)/cpr_top.spef,cpr_top/cpr_top_$(corner).spef,$(TOP_BUILD)/views.stamp) \
  top-views,$(TOP_HANDOFF)/final.v,cpr_top/cpr_top.v,$(TOP_BUILD)/views.stamp \
  handoff-sdc,$(HANDOFF_SDC)/cpr_top_func.sdc,cpr_top/cpr_top_func.sdc,$(TOP_BUILD)/finish.stamp \
  handoff-sdc,$(HANDOFF_SDC)/cpr_top_shift.sdc,cpr_top/cpr_top_shift.sdc,$(TOP_BUILD)/finish.stamp

HANDOFF_TRACKER = \
  finish,$(BUILD)/final.gds,tracker/tracker.gds,$(BUILD)/finish.stamp \
  views,$(BUILD)/views/tracker.lef,tracker/tracker.lef,$(BUILD)/views.stamp \
  $(foreach corner,ss tt ff,views,$(BUILD)/views/tracker_$(corner).lib,tracker/tracker_$(corner).lib,$(BUILD)/views.stamp) \
  $(foreach corner,ss tt ff,views,$(BUILD)/views/tracker.spef,tracker/tracker_$(corner).spef,$(BUILD)/final.gds) \
  finish,$(BUILD)/final.v,tracker/tracker.v,$(BUILD)/finish.stamp \
  handoff-sdc,$(HANDOFF_SDC)/tracker_func.sdc,tracker/tracker_func.sdc,$(BUILD)/finish.stamp \
  handoff-sdc,$(HANDOFF_SDC)/tracker_shift.sdc,tracker/tracker_shift.sdc,$(BUILD)/finish.stamp

HANDOFF_PLL = \
  $(foreach file,views/cpr_pll.lef views/cpr_pll_ss.lib views/cpr_pll_tt.lib views/cpr_pll_ff.lib \
    models/cpr_pll_model.sv models/pll_model_pkg.sv,source,$(file),pll/$(notdir $(file)),-)

HANDOFF_FILES = $(HANDOFF_TOP) $(HANDOFF_TRACKER) $(HANDOFF_PLL)

# A stamp holds the hashes of the inputs its stage was run on, with paths under build/. Every input must still hash
# the same, so that no file of the collection comes from an older layout or an older script. The top's finish stamp
# holds the partition's GDS and LEF, which ties the two levels together.
HANDOFF_STAMPS := top-finish,$(TOP_BUILD)/finish.stamp top-views,$(TOP_BUILD)/views.stamp \
                  finish,$(BUILD)/finish.stamp views,$(BUILD)/views.stamp

handoff: handoff-sdc
	@status=0; \
	for entry in $(HANDOFF_FILES); do \
	  set -- $$(echo $$entry | tr , ' '); \
	  if [ ! -s $$2 ]; then echo "handoff: $$2 is missing, run make $$1"; status=1; \
	  elif [ $$4 != - ] && [ -e $$4 ] && [ $$4 -nt $$2 ]; then echo "handoff: $$2 is older than $$4, run make $$1"; status=1; \
	  elif [ $$4 != - ] && [ ! -e $$4 ]; then echo "handoff: $$4 is missing, run make $$1"; status=1; fi; \
	done; \
	for entry in $(HANDOFF_STAMPS); do \
	  set -- $$(echo $$entry | tr , ' '); \
	  if [ ! -s $$2 ]; then echo "handoff: $$2 is missing, run make $$1"; status=1; continue; fi; \
	  grep -E '^[0-9a-f]{64}  ' $$2 | sed -e 's|  build/cpr_top/|  $(TOP_BUILD)/|' -e 's|  build/tracker/|  $(BUILD)/|' \
	    | sha256sum --check --quiet > /dev/null 2>&1 \
	    || { echo "handoff: the inputs of $$2 have changed since, run make $$1"; status=1; }; \
	done; \
	exit $$status
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/cpr_top $(HANDOFF)/tracker $(HANDOFF)/pll
	@for entry in $(HANDOFF_FILES); do \
	  set -- $$(echo $$entry | tr , ' '); \
	  cp $$2 $(HANDOFF)/$$3 || exit 1; \
	done
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) \
	  $(foreach entry,$(HANDOFF_FILES),$(word 3,$(subst $(comma), ,$(entry)))=$(word 1,$(subst $(comma), ,$(entry))))
	@echo "handoff: $$(grep -c . $(HANDOFF)/MANIFEST.txt) files in $(HANDOFF)"

# TIMING MODELS AGAINST FLAT TIMING
# The models and both levels' parasitics are read as they stand, so views, top-views and top-spef come first. Each side
# runs in a session of its own: flat, the top with the partition's model, and the subsystem's model alone.
# The partition is the one the top was built on (PARTITION_BUILD): its netlist, parasitics and model go together.
MODEL_CHECK_DIR := $(TOP_BUILD)/model_check
MODEL_CHECK_TRACKER_LIB ?= $(PARTITION_BUILD)/views/tracker_ss.lib
MODEL_CHECK_TOP_LIB ?= $(TOP_HANDOFF)/cpr_top_ss.lib
# A file of lines 'ARC REASON' lets a difference beyond the limit, or an arc that a model cannot hold, pass once it is
# understood. Any other missing arc fails.
MODEL_CHECK_EXPLAINED ?= tests/model_explained.txt
MODEL_CHECK_ENV = FLAT_TOP_NETLIST=$(TOP_BUILD)/final.v FLAT_PARTITION_NETLIST=$(PARTITION_BUILD)/final.v \
                  FLAT_TOP_SPEF=$(FLAT_DIR)/cpr_top.spef FLAT_PARTITION_SPEF=$(FLAT_DIR)/tracker.spef FLAT_SDC=$(TOP_FUNC_SDC)

# $(1) folder, $(2) partition model, $(3) subsystem model. A side that stops leaves its figures out, and the comparison
# then fails on them.
define model_check
	rm -rf $(1) && mkdir -p $(1); \
	for side in flat tracker cpr_top; do \
	  $(MODEL_CHECK_ENV) MODEL_CHECK_TRACKER_LIB=$(2) MODEL_CHECK_TOP_LIB=$(3) MODEL_CHECK_SIDE=$$side \
	    MODEL_CHECK_OUT=$(1)/$$side.txt $(ROUTER_RUN) -log $(1)/$$side.log scripts/model_vs_flat.tcl > /dev/null \
	    || { grep -h '^FAIL' $(1)/$$side.log; echo "model check: the $$side side stopped, see $(1)/$$side.log"; }; \
	done; \
	$(PYTHON_EXE) scripts/model_vs_flat.py $(1) $(if $(MODEL_CHECK_EXPLAINED),--explained $(MODEL_CHECK_EXPLAINED)) \
	  > $(1)/table.txt; status=$$?; cat $(1)/table.txt; exit $$status
endef

model-check:
	$(call model_check,$(MODEL_CHECK_DIR),$(MODEL_CHECK_TRACKER_LIB),$(MODEL_CHECK_TOP_LIB))

# The bus write data's setup in a copy of the subsystem's model is made 20% longer, which the check must flag.
model-check-bad:
	@mkdir -p $(MODEL_CHECK_DIR)-bad
	$(PYTHON_EXE) tests/cases/model_bad/damage.py $(MODEL_CHECK_TOP_LIB) $(MODEL_CHECK_DIR)-bad/cpr_top_ss.lib
	! ( $(call model_check,$(MODEL_CHECK_DIR)-bad/run,$(MODEL_CHECK_TRACKER_LIB),$(MODEL_CHECK_DIR)-bad/cpr_top_ss.lib) )
	@grep -q '^cpr_top/ahb_hwdata\[0\]/setup .* FAIL$$' $(MODEL_CHECK_DIR)-bad/run/table.txt
