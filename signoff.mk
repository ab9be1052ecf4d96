# SIGN-OFF
# Every level is built from its sources to GDS, judged by the sign-off command, and then held to
# the targets that the command does not measure. The command runs once for each configuration, with
# SIGNOFF_JOBS checks each, the partitions' two side by side and then the tops' two. A top's run
# needs its partition's report (level check and partition power), and the top is synthesized against
# the partition's views, so the partition is laid out first. A failing step does not stop the
# others, and the last step fails if any did.
SIGNOFF_OUT  := build/signoff
SIGNOFF_LOG  := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_JOBS ?= 4

OWN_CHECKS = check-floorplan check-placed scan-shift top-scan-shift top-flat-timing top-clock-targets latency xcheck vt-share \
              check-floorplan-bad check-placed-bad scan-shift-bad top-scan-shift-bad top-flat-timing-without-spef \
              top-clock-targets-tight latency-bad xcheck-bad vt-share-bad top-check-keepout top-check-keepout-bad \
              model-check model-check-bad strobe-check strobe-check-bad \
              eco-equiv eco-scan-shift eco-scan-shift-bad eco-cones-bad eco-frozen-table-bad eco-mutant-proof eco-mutant-proof-bad \
              $(addprefix eco-,$(ECO_LAYOUT_CHECKS) $(ECO_RTL_CHECKS))

# $(1) configuration
signoff_level = -signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1); \
                  echo "$(1) sign-off: $$?" >> $(SIGNOFF_LOG)

signoff-tracker: views finish
	$(call signoff_level,tracker)

signoff-cpr_top: top-finish top-views signoff-tracker
	$(call signoff_level,cpr_top)

signoff-tracker_eco: eco-tracker
	$(call signoff_level,tracker_eco)

signoff-cpr_top_eco: eco-top signoff-tracker_eco
	$(call signoff_level,cpr_top_eco)

signoff-levels: signoff-tracker signoff-cpr_top signoff-tracker_eco signoff-cpr_top_eco

signoff::
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_LOG)
	$(MAKE) views finish
	-$(MAKE) -j 4 signoff-levels
	-for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; echo "$$check: $$?" >> $(SIGNOFF_LOG); \
	done
	@cat $(SIGNOFF_LOG)
	@for config in tracker cpr_top tracker_eco cpr_top_eco; do \
	  grep -q "^$$config sign-off:" $(SIGNOFF_LOG) || echo "$$config sign-off: no verdict"; \
	done | tee -a $(SIGNOFF_LOG)
	@! grep -v ': 0$$' $(SIGNOFF_LOG) > /dev/null

.PHONY: signoff signoff-levels signoff-tracker signoff-cpr_top signoff-tracker_eco signoff-cpr_top_eco
