# CONTINUOUS INTEGRATION
# Four independent parts run side by side: the function checks of each level, the partition's flow
# through placement with its checks, and the top's synthesis with its early sign-off.
CI_OUT := build/signoff/ci

ci::
	$(MAKE) -j4 ci-function-tracker ci-function-top ci-partition ci-top-early ci-own

ci-function-tracker:
	signoff run signoff/tracker.toml --only lock,design,bench,mutants,coverage -j 5 --out $(CI_OUT)/tracker-function

ci-function-top:
	signoff run signoff/cpr_top.toml --only lock,design,bench,mutants,coverage -j 5 --out $(CI_OUT)/top-function

ci-partition: check-placed equiv ci-checks-fail
	@mkdir -p $(CI_OUT)
	scripts/own_check.sh check-floorplan $(CI_OUT)/check-floorplan.log
	signoff run signoff/tracker.toml --early $(BUILD)/place.def --out $(CI_OUT)/tracker-early

# CI builds no partition views, so the top is synthesized and judged with the partition as a bare
# black box, which the early run allows.
ci-top-early:
	$(MAKE) top-synth TRACKER_LIB=
	signoff run signoff/cpr_top.toml --early build/cpr_top/synth/cpr_top.v --out $(CI_OUT)/top-early

# Own checks of the RTL, each with its bad case.
ci-own: latency xcheck latency-bad xcheck-bad vt-share-bad strobe-check strobe-check-bad release-match release-match-bad \
        analysis-bad

# PLACED DESIGN
PLACED_CHECK := openroad -no_init -no_splash -exit scripts/check_placed.tcl

check-placed: $(BUILD)/place.odb
	CHECK_DEF=$(BUILD)/place.def $(PLACED_CHECK)

# BAD CASES
# Each project check must fail on its bad case; a pass here is an error.
ci-checks-fail: check-floorplan-bad check-placed-bad

check-floorplan-bad:
	! CHECK_STAGE=place CHECK_DEF=tests/cases/floorplan_bad/tracker.def $(LAYOUT_CHECK)

check-placed-bad: $(BUILD)/place.odb
	sed -f tests/cases/placed_bad/damage.sed $(BUILD)/place.def > $(BUILD)/placed_bad.def
	! CHECK_DEF=$(BUILD)/placed_bad.def $(PLACED_CHECK)

.PHONY: ci-function-tracker ci-function-top ci-partition ci-top-early ci-own check-placed ci-checks-fail \
        check-floorplan-bad check-placed-bad
