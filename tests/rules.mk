TEST_BUILD := build/tests

.PHONY: latency latency-bad xcheck xcheck-bad vt-share vt-share-bad

# SIMULATION
# Kit cells of the clock muxes come from the platform's models, read in place.
KIT_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
                     AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)
TOP_SIM_RTL     := $(shell python3 -c 'import json; print(*(f for f in json.load(open("designs/cpr_top.json"))["files"] if f != "rtl/cpr_pll.sv"))')
TOP_SIM_MODELS  := models/pll_model_pkg.sv models/cpr_pll_model.sv \
                   models/fakeregfile_128x64.v models/fakeregfile_64x64.v

# A bad run once wrote 40 GB of log, so every run has a file size limit and a time limit.
SIM_LOG_BYTES := 50000000
SIM_SECONDS   := 300

# LATENCY PROBE
LATENCY_SOURCES := $(TOP_SIM_RTL) $(TOP_SIM_MODELS) tb/cpr_stimulus_pkg.sv tb/cpr_ahb_master.sv \
                   tests/latency/latency_probe_tb.sv

latency:
	@mkdir -p $(TEST_BUILD)/latency
	@printf '%s\n' $(LATENCY_SOURCES) > $(TEST_BUILD)/latency/files.f
	@$(call sim_check,$(TEST_BUILD)/latency,latency_probe_tb,,$(KIT_CELL_MODELS)) || { tail -20 $(TEST_BUILD)/latency/sim.log; exit 1; }
	@grep -E '^(NOTE|FIGURE|PROBE)' $(TEST_BUILD)/latency/sim.log

# The real round trip is 23 cycles, so a limit of 20 must fail.
latency-bad:
	@mkdir -p $(TEST_BUILD)/latency-bad
	@printf '%s\n' $(LATENCY_SOURCES) > $(TEST_BUILD)/latency-bad/files.f
	! $(call sim_check,$(TEST_BUILD)/latency-bad,latency_probe_tb,+estimate_limit=20,$(KIT_CELL_MODELS))
	@grep -E 'PROBE FAILED.*limit 20' $(TEST_BUILD)/latency-bad/sim.log

# RESET UNKNOWNS
XCHECK_SOURCES := $(TOP_SIM_RTL) $(TOP_SIM_MODELS) tests/xcheck/cpr_xcheck_tb.sv

xcheck:
	@mkdir -p $(TEST_BUILD)/xcheck
	@printf '%s\n' $(XCHECK_SOURCES) > $(TEST_BUILD)/xcheck/files.f
	@$(call sim_check,$(TEST_BUILD)/xcheck,cpr_xcheck_tb,,$(KIT_CELL_MODELS)) || { tail -20 $(TEST_BUILD)/xcheck/sim.log; exit 1; }
	@grep -E 'XCHECK' $(TEST_BUILD)/xcheck/sim.log

# rst_n held low leaves the outputs unknown, which the check must report.
xcheck-bad:
	@mkdir -p $(TEST_BUILD)/xcheck-bad
	@printf '%s\n' $(XCHECK_SOURCES) > $(TEST_BUILD)/xcheck-bad/files.f
	! $(call sim_check,$(TEST_BUILD)/xcheck-bad,cpr_xcheck_tb,+hold_reset,$(KIT_CELL_MODELS))
	@grep -E 'XCHECK FAIL: [0-9]+ unknown' $(TEST_BUILD)/xcheck-bad/sim.log

# SLVT SHARE
vt-share:
	$(PYTHON_EXE) scripts/vt_share.py build/cpr_top/final.v build/tracker/final.v

# The partition of this case is 40% SLVT, while the whole chip stays under the limit.
vt-share-bad:
	@mkdir -p $(TEST_BUILD)
	! $(PYTHON_EXE) scripts/vt_share.py tests/cases/vt_share_bad/cpr_top.v tests/cases/vt_share_bad/tracker.v \
	  > $(TEST_BUILD)/vt-share-bad.log
	@grep 'VT SHARE FAIL' $(TEST_BUILD)/vt-share-bad.log
