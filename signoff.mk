# SIGN-OFF
# Every level is built from its sources to GDS, judged by the sign-off command, and then held to
# the targets that the command does not measure. The command runs once for each configuration, with
# SIGNOFF_JOBS checks each. A top's run needs its partition's report (level check and partition
# power), and the top is synthesized against the partition's views, so the partition is laid out
# first. A failing step does not stop the others, and the last step fails if any did. An own check
# that fails on an item listed in signoff/pending is open and does not fail the run.
SIGNOFF_OUT  := build/signoff
SIGNOFF_LOG  := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_JOBS ?= 4
SIGNOFF_CONFIGS := tracker cpr_top

OWN_CHECKS = check-floorplan check-placed scan-shift top-scan-shift top-flat-timing top-clock-targets latency xcheck vt-share \
              check-floorplan-bad check-placed-bad scan-shift-bad top-scan-shift-bad top-flat-timing-without-spef \
              top-clock-targets-tight latency-bad xcheck-bad vt-share-bad top-check-keepout top-check-keepout-bad \
              top-check-channels top-check-channels-bad \
              model-check model-check-bad strobe-check strobe-check-bad mutant-proof mutant-proof-bad \
              clock-order clock-order-bad bus-order bus-order-bad top-flat-timing-gate-stopped release-match release-match-bad \
              power-rates power-rates-bad analysis-bad power-rates-gate-bad \
              mutant-catch mutant-catch-bad

# $(1) configuration
signoff_level = -signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1); \
                  echo "$(1) sign-off: $$?" >> $(SIGNOFF_LOG)

signoff-tracker: views finish
	$(call signoff_level,tracker)

signoff-cpr_top: top-finish top-views signoff-tracker
	$(call signoff_level,cpr_top)

signoff-levels: $(addprefix signoff-,$(SIGNOFF_CONFIGS))

signoff::
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_LOG)
	$(MAKE) views finish
	-$(MAKE) -j 2 signoff-levels
	-for check in $(OWN_CHECKS); do \
	  scripts/own_check.sh $$check $(SIGNOFF_OUT)/$$check.log >> $(SIGNOFF_LOG); \
	done
	@cat $(SIGNOFF_LOG)
	@for config in $(SIGNOFF_CONFIGS); do \
	  grep -q "^$$config sign-off:" $(SIGNOFF_LOG) || echo "$$config sign-off: no verdict"; \
	done | tee -a $(SIGNOFF_LOG)
	@! grep -v -E ': (0|open \(.*\))$$' $(SIGNOFF_LOG) > /dev/null

.PHONY: signoff signoff-levels $(addprefix signoff-,$(SIGNOFF_CONFIGS))

# EARLIER RELEASES
# A release is rebuilt from its own commit: the tree is exported into build/ and its own make
# signoff runs there. Release 1.1 is the functional ECO on release 1.0's routed databases, and its
# make signoff builds both. Release 2.0 is taken at 4b6da36, which holds the sources of 1f68c2b and
# the top's cell-area record from its clean run.
RELEASE_COMMITS := 1.0=f53da2e 1.1=805f4ba 2.0=4b6da36 2.1=63efa2f
release_commit   = $(patsubst $(1)=%,%,$(filter $(1)=%,$(RELEASE_COMMITS)))

$(addprefix release-,1.0 1.1 2.0 2.1): release-%:
	rm -rf build/release-$*
	mkdir -p build/release-$*
	git archive $(call release_commit,$*) | tar -x -C build/release-$*
	$(MAKE) -C build/release-$* signoff THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)

.PHONY: $(addprefix release-,1.0 1.1 2.0 2.1)

# PIN TABLES
# The pins of both levels stay where release 1.0's layout put them. The tables in flow/ were written
# from that layout's final DEFs, which make release-1.0 builds again under build/release-1.0.
pin-tables:
	$(PYTHON_EXE) scripts/pin_table.py build/release-1.0/build/tracker/final.def flow/tracker/pin_table.tcl
	$(PYTHON_EXE) scripts/pin_table.py build/release-1.0/build/cpr_top/final.def flow/cpr_top/pin_table.tcl

.PHONY: pin-tables
