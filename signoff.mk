# SIGN-OFF
# Every level is built from its sources to GDS, judged by the sign-off command, and then held to
# the targets that the command does not measure. The command runs once for each level. A failing
# step does not stop the others, and the last step fails if any did.
SIGNOFF_OUT := build/signoff
SIGNOFF_LOG := $(SIGNOFF_OUT)/summary.txt

signoff::
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_LOG)
	$(MAKE) views finish
	-signoff run signoff/tracker.toml -j 8 --out $(SIGNOFF_OUT)/tracker; echo "tracker sign-off: $$?" >> $(SIGNOFF_LOG)
	$(MAKE) top-finish top-views
	-signoff run signoff/cpr_top.toml -j 8 --out $(SIGNOFF_OUT)/cpr_top; echo "cpr_top sign-off: $$?" >> $(SIGNOFF_LOG)
	-$(MAKE) eco-tracker && signoff run signoff/tracker_eco.toml -j 8 --out $(SIGNOFF_OUT)/tracker_eco; \
	  echo "tracker_eco sign-off: $$?" >> $(SIGNOFF_LOG)
	-$(MAKE) eco-top && signoff run signoff/cpr_top_eco.toml -j 8 --out $(SIGNOFF_OUT)/cpr_top_eco; \
	  echo "cpr_top_eco sign-off: $$?" >> $(SIGNOFF_LOG)
	-for check in check-floorplan check-placed scan-shift top-scan-shift top-flat-timing top-clock-targets latency xcheck vt-share \
	              check-floorplan-bad check-placed-bad scan-shift-bad top-scan-shift-bad top-flat-timing-without-spef \
	              top-clock-targets-tight latency-bad xcheck-bad vt-share-bad top-check-keepout top-check-keepout-bad \
	              model-check model-check-bad strobe-check strobe-check-bad \
	              eco-equiv eco-scan-shift eco-scan-shift-bad eco-cones-bad eco-frozen-table-bad \
	              $(addprefix eco-,$(ECO_LAYOUT_CHECKS) $(ECO_RTL_CHECKS)); do \
	  $(MAKE) $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; echo "$$check: $$?" >> $(SIGNOFF_LOG); \
	done
	@cat $(SIGNOFF_LOG)
	@! grep -v ': 0$$' $(SIGNOFF_LOG) > /dev/null

.PHONY: signoff
