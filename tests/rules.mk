TEST_BUILD := build/tests

.PHONY: latency latency-bad xcheck xcheck-bad vt-share vt-share-bad top-scan-shift top-scan-shift-bad

# SIMULATION
# Kit cells of the clock muxes and clock gates come from the platform's models, read in place.
KIT_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
                     AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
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

# The real round trip is 25 cycles, so a limit of 20 must fail.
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
	$(PYTHON_EXE) scripts/vt_share.py $(TOP_BUILD)/final.v $(PARTITION_BUILD)/final.v

# The partition of this case is 40% SLVT, while the whole chip stays under the limit.
vt-share-bad:
	@mkdir -p $(TEST_BUILD)
	! $(PYTHON_EXE) scripts/vt_share.py tests/cases/vt_share_bad/cpr_top.v tests/cases/vt_share_bad/tracker.v \
	  > $(TEST_BUILD)/vt-share-bad.log
	@grep 'VT SHARE FAIL' $(TEST_BUILD)/vt-share-bad.log

# TOP SCAN SHIFT
# The kit's cell models are RVT only, so both netlist copies take every cell as its RVT twin. The top
# chains are traced in the intact netlist, and the bad case keeps those lengths.
TOP_SCAN_DIR       := $(TEST_BUILD)/top_scan
TOP_SCAN_NETLIST   := $(TOP_BUILD)/final.v
TOP_SCAN_PARTITION := $(PARTITION_BUILD)/final.v
TOP_SCAN_SOURCES   := models/pll_model_pkg.sv models/cpr_pll_model.sv \
                      models/fakeregfile_128x64.v models/fakeregfile_64x64.v tests/scan/top_shift_tb.sv
RVT_TWINS          := sed 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g'

$(TOP_SCAN_DIR)/cpr_top.v: $(TOP_SCAN_NETLIST)
	@mkdir -p $(@D)
	$(RVT_TWINS) $< > $@

$(TOP_SCAN_DIR)/tracker.v: $(TOP_SCAN_PARTITION)
	@mkdir -p $(@D)
	$(RVT_TWINS) $< > $@

$(TOP_SCAN_DIR)/chains.args: $(TOP_SCAN_NETLIST) tests/scan/chain_lengths.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/scan/chain_lengths.py $< cpr_top 32 35 > $@

# $(1) top netlist, $(2) log
top_scan_shift = timeout $(SIM_SECONDS) prlimit --fsize=$(SIM_LOG_BYTES) \
                   $(call netlist_sim,top_shift_tb,+partition_flops=$$(grep -c '^ *SDFH' $(TOP_SCAN_DIR)/tracker.v) \
                   $$(cat $(TOP_SCAN_DIR)/chains.args) $(TOP_SCAN_SOURCES) $(1) $(TOP_SCAN_DIR)/tracker.v $(CELL_MODELS)) \
                   > $(2) 2>&1

TOP_SCAN_LINES := '^(chain|PLL|top scan shift)'

top-scan-shift: $(TOP_SCAN_DIR)/cpr_top.v $(TOP_SCAN_DIR)/tracker.v $(TOP_SCAN_DIR)/chains.args
	@$(call top_scan_shift,$<,$(TOP_SCAN_DIR)/shift.log) || { tail -20 $(TOP_SCAN_DIR)/shift.log; exit 1; }
	@grep -E $(TOP_SCAN_LINES) $(TOP_SCAN_DIR)/shift.log

# One SI tied to scan_en cuts a top chain, which the shift must report.
top-scan-shift-bad: $(TOP_SCAN_DIR)/cpr_top.v $(TOP_SCAN_DIR)/tracker.v $(TOP_SCAN_DIR)/chains.args
	sed -f tests/cases/top_scan_bad/damage.sed $< > $(TOP_SCAN_DIR)/cpr_top_bad.v
	! $(call top_scan_shift,$(TOP_SCAN_DIR)/cpr_top_bad.v,$(TOP_SCAN_DIR)/shift_bad.log)
	@grep -E $(TOP_SCAN_LINES) $(TOP_SCAN_DIR)/shift_bad.log
	@grep -q 'top scan shift FAILED on 1 of 36 chains' $(TOP_SCAN_DIR)/shift_bad.log

# BLOCK STROBE SPACING
# The testbench may not reach inside the design, so the check on the partitions' strobe is bound
# into the top and built with the bench in Verilator, as sign-off builds it. Every bench run is
# repeated with the check, and a run that prints an error fails.
STROBE_DIR     := $(TEST_BUILD)/strobe
STROBE_BENCH   := $(shell python3 -c 'import json; t = json.load(open("designs/tracker.json")); print(*t["files"], *t["bench"]["files"])')
STROBE_RUNS    := $(shell python3 -c 'import json; print(*(p.split("=")[1] for p in json.load(open("designs/tracker.json"))["bench"]["plusargs"]))')
STROBE_CELLS   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
                    AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

$(STROBE_DIR)/obj/bench: $(STROBE_BENCH) tests/strobe/block_strobe_check.sv
	@mkdir -p $(STROBE_DIR)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module cpr_tb -o bench \
	  --x-initial unique --x-assign unique --Mdir $(STROBE_DIR)/obj -Irtl -Imodels -Itb \
	  $(STROBE_CELLS) $(SRAM_MODELS) $(STROBE_BENCH) tests/strobe/block_strobe_check.sv > $(STROBE_DIR)/build.log 2>&1
	$(MAKE) -s -C $(STROBE_DIR)/obj -f Vcpr_tb.mk -j $(THREADS) OPT_FAST=-O1 > $(STROBE_DIR)/compile.log 2>&1

strobe-check: $(STROBE_DIR)/obj/bench
	@status=0; for run in $(STROBE_RUNS); do \
	  timeout $(SIM_SECONDS) $(STROBE_DIR)/obj/bench +verilator+seed+1 +test=$$run +period_ns=1 > $(STROBE_DIR)/$$run.log 2>&1 \
	    && grep -q 'BENCH PASS' $(STROBE_DIR)/$$run.log && ! grep -q -E '%Error|block strobe high' $(STROBE_DIR)/$$run.log \
	    && echo "strobe check $$run: PASS" || { echo "strobe check $$run: FAIL"; status=1; }; \
	done; exit $$status

# A second strobe forced in the cycle after one must fail the run with the check's message.
strobe-check-bad: $(STROBE_DIR)/obj/bench
	! $(STROBE_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=1 +force_double_strobe > $(STROBE_DIR)/bad.log 2>&1
	@grep 'block strobe high in two cycles in a row' $(STROBE_DIR)/bad.log

.PHONY: strobe-check strobe-check-bad
# MUTANT PROOF
# Each job binds a twin of one register, as a survivor of the mutation test has it, beside the original,
# and k-induction from a reset in the first cycle proves that the twin changes nothing that is read. The
# correlator's twins read as the original at run step 11, the one step that takes far_branch into
# state, and give the same far_branch. The refiner's twin gives the same phase accumulator in every
# cycle. The jobs name the sources by their path from the top folder, so they run from there.
#   cross_real_twin      cross_real[26] inverted at the register's Q
#   previous_angle_twin  previous_angle loaded on the inverted condition behind the window gate,
#                        with scan enable low
#   pilot_check_twin     pilot_check[0] held through reset instead of cleared
#   fusion_inner_twin    the east half's delta of lane 4 with bit 15 of its pivot difference read as
#                        0 in the inner test against 3'b000, which matters only for a lane not counted
MUTANT_DIR     := $(TEST_BUILD)/mutant_proof
MUTANT_SECONDS := 600

# $(1) job, $(2) task
mutant_log = $(MUTANT_DIR)/$(1)_$(2).log
mutant_run = timeout $(MUTANT_SECONDS) sby -f -d $(MUTANT_DIR)/$(1)_$(2) tests/mutant_proof/$(1).sby $(2) > $(call mutant_log,$(1),$(2)) 2>&1

# $(1) job
define mutant_proved
@$(call mutant_run,$(1),proof) || { tail -20 $(call mutant_log,$(1),proof); exit 1; }
@grep -E 'summary: (engine_0|successful|Elapsed clock)|DONE' $(call mutant_log,$(1),proof)
@grep -q 'DONE (PASS, rc=0)' $(call mutant_log,$(1),proof)
endef

# The correlator jobs' bad tasks ask a question that lies over 60 cycles after reset, beyond the base
# case, so the job must end UNKNOWN with the induction's counterexample on the job's own twin.
# $(1) job
define mutant_refuted
@$(call mutant_run,$(1),bad); test $$? -eq 4 || { tail -20 $(call mutant_log,$(1),bad); exit 1; }
@grep -E 'summary: (engine_0|  failed|Elapsed clock)|DONE' $(call mutant_log,$(1),bad)
@grep -q 'returned pass for basecase' $(call mutant_log,$(1),bad)
@grep -q 'returned FAIL for induction' $(call mutant_log,$(1),bad)
@grep -q 'failed assertion .* at $(1).sv' $(call mutant_log,$(1),bad)
@grep -q 'DONE (UNKNOWN, rc=4)' $(call mutant_log,$(1),bad)
endef

# The refiner's bad task asks for the twin's pilot correction itself, which differs three cycles
# after a reset, so the base case must find it. The fusion's bad task asks for the twin's inner bit
# itself, which differs for a present lane 4 with pivot difference bits 15 to 13 at 3'b100.
# $(1) job
define mutant_counterexample
@$(call mutant_run,$(1),bad); test $$? -eq 2 || { tail -20 $(call mutant_log,$(1),bad); exit 1; }
@grep -E 'summary: (engine_0|  failed|Elapsed clock)|DONE' $(call mutant_log,$(1),bad)
@grep -q 'returned FAIL for basecase' $(call mutant_log,$(1),bad)
@grep -q 'failed assertion .* at $(1).sv' $(call mutant_log,$(1),bad)
@grep -q 'DONE (FAIL, rc=2)' $(call mutant_log,$(1),bad)
endef

mutant-proof:
	@mkdir -p $(MUTANT_DIR)
	$(call mutant_proved,cross_real_twin)
	$(call mutant_proved,previous_angle_twin)
	$(call mutant_proved,pilot_check_twin)
	$(call mutant_proved,fusion_inner_twin)

# The inverted Q of cross_real flips the twin in every cycle that it holds, so after step 4 its read
# differs at even steps, and the bad task asks at step 10. The previous_angle twin loads at the end of
# step 15 where the original loads at the end of step 12, so the two differ in steps 13 to 15, and its
# bad task asks at step 13.
mutant-proof-bad:
	@mkdir -p $(MUTANT_DIR)
	$(call mutant_refuted,cross_real_twin)
	$(call mutant_refuted,previous_angle_twin)
	$(call mutant_counterexample,pilot_check_twin)
	$(call mutant_counterexample,fusion_inner_twin)

.PHONY: mutant-proof mutant-proof-bad

# BENCH CLOCK ORDER
# clk_to_eq and clk_to_dm both carry the core clock, so the testbench's equalizer and demapper blocks
# wake in the same time step, in an order that the language leaves open. The workload's decision check
# assumes the demapper block goes first, as in Verilator. The four-state simulator runs the equalizer
# block first, and the check then compares each output with the symbol sent one cycle later. The bound
# module makes one clock rise a zero delay after the other, which fixes the order.
CLOCK_ORDER_DIR     := $(TEST_BUILD)/clock_order
CLOCK_ORDER_BENCH   := $(shell python3 -c 'import json; print(*(f for f in json.load(open("designs/cpr_top.json"))["bench"]["files"] if f.startswith("tb/")))')
CLOCK_ORDER_SOURCES := $(TOP_SIM_RTL) $(TOP_SIM_MODELS) $(CLOCK_ORDER_BENCH) tests/xstate/bench_clock_order.sv
CLOCK_ORDER_LINES   := '^(NOTE clk_to|NOTE workload lane|BENCH)'

# $(1) clock that rises second
clock_order_files = mkdir -p $(CLOCK_ORDER_DIR)/$(1) && printf '%s\n' $(CLOCK_ORDER_SOURCES) > $(CLOCK_ORDER_DIR)/$(1)/files.f
clock_order_run   = $(call sim_check,$(CLOCK_ORDER_DIR)/$(1),cpr_tb,+test=workload +late_clock=$(1),$(KIT_CELL_MODELS))

clock-order:
	@$(call clock_order_files,eq)
	@$(call clock_order_run,eq) || { tail -20 $(CLOCK_ORDER_DIR)/eq/sim.log; exit 1; }
	@grep -E $(CLOCK_ORDER_LINES) $(CLOCK_ORDER_DIR)/eq/sim.log
	@grep -q 'BENCH PASS' $(CLOCK_ORDER_DIR)/eq/sim.log

# With the equalizer block first, all eight lanes must fail on wrong decisions.
clock-order-bad:
	@$(call clock_order_files,dm)
	! $(call clock_order_run,dm)
	@grep -E $(CLOCK_ORDER_LINES) $(CLOCK_ORDER_DIR)/dm/sim.log
	@test $$(grep -c 'FAILED.*wrong decisions in steady traffic' $(CLOCK_ORDER_DIR)/dm/sim.log) -eq 8

.PHONY: clock-order clock-order-bad

# BENCH BUS ORDER
# The ahb run waits 60 ns after a write that ends at an hclk edge, so the STATUS read that follows starts
# in the time step of an edge, where the language leaves open whether the bench thread or the clock goes
# first. The four-state simulator wakes the thread first, because its delay began earlier. The master
# then takes that edge as the end of the read's address phase, while the slave samples hsel ahead of the
# master's nonblocking update, so the read never reaches the slave and returns 0 with OKAY. Verilator
# applies the thread's update before the edge and passes. The bound module drives hclk itself, with
# every edge ahead of such threads or behind them, and reports each address phase the slave missed.
BUS_ORDER_DIR     := $(TEST_BUILD)/bus_order
BUS_ORDER_SOURCES := $(TOP_SIM_RTL) $(TOP_SIM_MODELS) $(CLOCK_ORDER_BENCH) tests/xstate/bench_bus_order.sv
BUS_ORDER_LINES   := '^(NOTE hclk|NOTE address phases lost in all|NOTE address phase lost at 671000|FAILED|BENCH)'
BUS_ORDER_LOST    := 'NOTE address phase lost at 671000: hsel rose and fell'
BUS_ORDER_READ    := 'FAILED \[673000\] ahb: read 0x008 = 00000000, expected 00000008 under mask 0000000f'

# $(1) run, $(2) plusargs
bus_order_files = mkdir -p $(BUS_ORDER_DIR)/$(1) && printf '%s\n' $(BUS_ORDER_SOURCES) > $(BUS_ORDER_DIR)/$(1)/files.f
bus_order_run   = $(call sim_check,$(BUS_ORDER_DIR)/$(1),cpr_tb,+test=ahb $(2),$(KIT_CELL_MODELS))

bus-order:
	@$(call bus_order_files,first)
	@$(call bus_order_run,first,+hclk_edge=first) || { tail -20 $(BUS_ORDER_DIR)/first/sim.log; exit 1; }
	@grep -E $(BUS_ORDER_LINES) $(BUS_ORDER_DIR)/first/sim.log
	@grep -q 'BENCH PASS' $(BUS_ORDER_DIR)/first/sim.log
	@grep -q 'NOTE address phases lost in all: 0' $(BUS_ORDER_DIR)/first/sim.log

# With every edge behind the bench threads, the STATUS read must come back empty. The plain run must lose
# that one address phase and fail on that read alone.
bus-order-bad:
	@$(call bus_order_files,last)
	! $(call bus_order_run,last,+hclk_edge=last)
	@grep -E $(BUS_ORDER_LINES) $(BUS_ORDER_DIR)/last/sim.log
	@grep -q $(BUS_ORDER_LOST) $(BUS_ORDER_DIR)/last/sim.log
	@grep -q $(BUS_ORDER_READ) $(BUS_ORDER_DIR)/last/sim.log
	@$(call bus_order_files,plain)
	! $(call bus_order_run,plain)
	@grep -E $(BUS_ORDER_LINES) $(BUS_ORDER_DIR)/plain/sim.log
	@grep -q $(BUS_ORDER_LOST) $(BUS_ORDER_DIR)/plain/sim.log
	@grep -q $(BUS_ORDER_READ) $(BUS_ORDER_DIR)/plain/sim.log
	@grep -q 'NOTE address phases lost in all: 1' $(BUS_ORDER_DIR)/plain/sim.log
	@grep -q 'ahb: 1 failed checks' $(BUS_ORDER_DIR)/plain/sim.log

.PHONY: bus-order bus-order-bad

# CLOCK GATE CELL
# The kit's integrated clock gate is modelled with the sequential cells.
GATE_CELL_MODELS := $(KIT_CELL_MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# RELEASE MATCH
# The current RTL runs beside the RTL of an earlier release on the same random inputs, at the top
# and at the partition, and every output is compared in every cycle: release 2.0 (1f68c2b) and the
# ungated RTL of release 1.1's function (ec5d25e). The reference comes from git history and takes
# the five function repairs made since, which the current RTL has on purpose:
#   write-cut-by-hresetn   a checked write that hresetn cuts before it completes changes nothing
#   bus-reset-on-hclk      the register file's reset and the bus side synchronizers move on hclk edges
#   pll-release-restart    scan_mode restarts the PLL release at once and no shift state releases it
#   late-estimate-dropped  an estimate loaded in its segment's first cycle is dropped, and block ends
#                          72 cycles or more apart make the estimate late
#   enable-restarts-count  an enable restarts the lane's count of real estimates
# Each repair is kept as a patch for each reference in tests/release_match/repairs. Every module
# and package of the patched reference is then renamed so that both copies compile together.
# scan_en stays low, because since release 2.1 registers behind a clock gate load on every edge that
# it passes, and scan_en opens every gate.
RELEASE_MATCH_DIR     := $(TEST_BUILD)/release_match
RELEASE_MATCH_BAD     := $(TEST_BUILD)/release_match_bad
RELEASE_MATCH_SOURCES := $(TOP_SIM_RTL) $(TOP_SIM_MODELS) tb/cpr_stimulus_pkg.sv
RELEASE_MATCH_LINES   := '^(NOTE|RELEASE MATCH)'
RELEASE_MATCH_SEED    ?= 1
RELEASE_MATCH_ARGS    ?= +scan_en_off
TOP_MATCH_CYCLES      := 600000
TRACKER_MATCH_CYCLES  := 1200000

RELEASE_MATCH_REPAIRS := write-cut-by-hresetn bus-reset-on-hclk pll-release-restart late-estimate-dropped \
                         enable-restarts-count

# $(1) folder, $(2) commit, $(3) damage script for the reference's correlator, if any. A patch is
# applied without fuzz, and one that is missing or does not apply fails. A damage script that
# changes nothing fails here, so the bad case cannot pass on an intact reference.
define release_match_reference
	@rm -rf $(1)/reference && mkdir -p $(1)/reference
	@git archive $(2) rtl designs/cpr_top.json | tar -x -C $(1)/reference
	@for repair in $(RELEASE_MATCH_REPAIRS); do \
	  patch -d $(1)/reference -p1 -s -F 0 -N -r - --no-backup-if-mismatch < tests/release_match/repairs/$(2)/$$repair.patch \
	    || { echo "RELEASE MATCH FAILED: repair $$repair does not apply to $(2)"; exit 1; }; \
	done
	$(if $(3),@sed -f $(3) $(1)/reference/rtl/pilot_correlator.sv > $(1)/damaged.sv)
	$(if $(3),@! cmp -s $(1)/damaged.sv $(1)/reference/rtl/pilot_correlator.sv)
	$(if $(3),@mv $(1)/damaged.sv $(1)/reference/rtl/pilot_correlator.sv)
	@$(PYTHON_EXE) tests/release_match/prefix_modules.py $(1)/reference reference_ $(1)/reference/renamed > $(1)/reference/files.f
endef

# $(1) run folder, $(2) reference folder, $(3) bench top
define release_match_files
	@mkdir -p $(1)
	@{ printf '%s\n' $(RELEASE_MATCH_SOURCES); cat $(2)/reference/files.f; echo tests/release_match/$(3).sv; } > $(1)/files.f
endef

# $(1) run folder, $(2) bench top, $(3) cycles
release_match_run = $(call sim_check,$(1),$(2),+cycles=$(3) +seed=$(RELEASE_MATCH_SEED) $(RELEASE_MATCH_ARGS),$(GATE_CELL_MODELS))

# $(1) reference folder, $(2) level, $(3) bench top, $(4) cycles
define release_match_level
	$(call release_match_files,$(1)/$(2),$(1),$(3))
	@$(call release_match_run,$(1)/$(2),$(3),$(4)) || { grep -E $(RELEASE_MATCH_LINES) $(1)/$(2)/sim.log; tail -5 $(1)/$(2)/sim.log; exit 1; }
	@grep -q '^RELEASE MATCH PASS' $(1)/$(2)/sim.log || { tail -20 $(1)/$(2)/sim.log; exit 1; }
	@grep -E $(RELEASE_MATCH_LINES) $(1)/$(2)/sim.log | sed 's/^/$(notdir $(1)) $(2): /'
endef

release-match:
	$(call release_match_reference,$(RELEASE_MATCH_DIR)/1f68c2b,1f68c2b)
	$(call release_match_level,$(RELEASE_MATCH_DIR)/1f68c2b,top,release_match_tb,$(TOP_MATCH_CYCLES))
	$(call release_match_level,$(RELEASE_MATCH_DIR)/1f68c2b,tracker,tracker_match_tb,$(TRACKER_MATCH_CYCLES))
	$(call release_match_reference,$(RELEASE_MATCH_DIR)/ec5d25e,ec5d25e)
	$(call release_match_level,$(RELEASE_MATCH_DIR)/ec5d25e,top,release_match_tb,$(TOP_MATCH_CYCLES))
	$(call release_match_level,$(RELEASE_MATCH_DIR)/ec5d25e,tracker,tracker_match_tb,$(TRACKER_MATCH_CYCLES))

# $(1) run folder, $(2) bench top, $(3) cycles
define release_match_bad_level
	$(call release_match_files,$(1),$(RELEASE_MATCH_BAD),$(2))
	! $(call release_match_run,$(1),$(2),$(3))
	@grep -E '^RELEASE MATCH FAILED at .* port ' $(1)/sim.log | sed 's/^/$(notdir $(1)): /'
endef

# The damaged reference takes the repairs as the others do, and then loads the correlator's
# determinant in the wrong cycles, which both levels must report as a difference.
release-match-bad:
	$(call release_match_reference,$(RELEASE_MATCH_BAD),ec5d25e,tests/cases/release_match_bad/damage.sed)
	$(call release_match_bad_level,$(RELEASE_MATCH_BAD)/top,release_match_tb,$(TOP_MATCH_CYCLES))
	$(call release_match_bad_level,$(RELEASE_MATCH_BAD)/tracker,tracker_match_tb,$(TRACKER_MATCH_CYCLES))

.PHONY: release-match release-match-bad

# MUTANT CATCH
# A survivor of the mutation test that changes an output gets a case folder: damage.sed puts the
# mutant into a copy of rtl/ and must change exactly one file there, and bench.args names the
# release match bench and its plusargs. The bench runs the current RTL against release 2.0 with its
# repairs and those plusargs, which must pass, and then the mutated copy against the current RTL,
# which must fail on a port. The first run shows that the stimulus alone makes no difference.
#   mutant_delay_address   reset value of the delay's write address 32, caught by lock losses of one
#                          to three cycles and reads of the estimate flags after them
#   mutant_refiner_enable  the refiner's enable pipeline without reset, caught by the same lock losses
#   mutant_window_reset    reset dropped from the window gates' clear enable, caught at the partition
#                          by a reset that no apply follows
MUTANT_CATCH_DIR    := $(TEST_BUILD)/mutant_catch
MUTANT_CATCH_CASES  := tests/cases/mutant_delay_address tests/cases/mutant_refiner_enable \
                       tests/cases/mutant_window_reset
# The delay's address mutant shows only after a short lock drop in traffic that a flag read follows,
# and on seed 1 the first such case comes at core cycle 322,703.
MUTANT_CATCH_CYCLES := 600000
MUTANT_CATCH_LINES  := '^(NOTE events|RELEASE MATCH)'

# $(1) case folder
mutant_catch_dir = $(MUTANT_CATCH_DIR)/$(notdir $(1))

# $(1) run folder, $(2) bench top, $(3) plusargs
mutant_catch_run = $(call sim_check,$(1),$(2),+cycles=$(MUTANT_CATCH_CYCLES) +seed=$(RELEASE_MATCH_SEED) \
                     $(RELEASE_MATCH_ARGS) $(3),$(GATE_CELL_MODELS))

# $(1) case folder
define mutant_catch_case
	@test -f $(1)/damage.sed && test -f $(1)/bench.args
	@rm -rf $(call mutant_catch_dir,$(1)) && mkdir -p $(call mutant_catch_dir,$(1))/current $(call mutant_catch_dir,$(1))/mutant/rtl
	@cp -r rtl designs $(call mutant_catch_dir,$(1))/current/
	@$(PYTHON_EXE) tests/release_match/prefix_modules.py $(call mutant_catch_dir,$(1))/current reference_ \
	  $(call mutant_catch_dir,$(1))/current/renamed > $(call mutant_catch_dir,$(1))/current/files.f
	@for file in rtl/*.sv; do sed -f $(1)/damage.sed $$file > $(call mutant_catch_dir,$(1))/mutant/$$file || exit 1; done
	@changed=$$(for file in rtl/*.sv; do cmp -s $$file $(call mutant_catch_dir,$(1))/mutant/$$file || echo $$file; done); \
	  test $$(echo $$changed | wc -w) -eq 1 || { echo "MUTANT CATCH FAILED: $(1)/damage.sed changes '$$changed'"; exit 1; }; \
	  echo "$(notdir $(1)): mutant in $$changed"
	@read bench args < $(1)/bench.args; \
	  mkdir -p $(call mutant_catch_dir,$(1))/real; \
	  { printf '%s\n' $(RELEASE_MATCH_SOURCES); cat $(MUTANT_CATCH_DIR)/1f68c2b/reference/files.f; \
	    echo tests/release_match/$$bench.sv; } > $(call mutant_catch_dir,$(1))/real/files.f; \
	  $(call mutant_catch_run,$(call mutant_catch_dir,$(1))/real,$$bench,$$args) \
	    || { grep -E $(MUTANT_CATCH_LINES) $(call mutant_catch_dir,$(1))/real/sim.log; tail -5 $(call mutant_catch_dir,$(1))/real/sim.log; exit 1; }
	@grep -q '^RELEASE MATCH PASS' $(call mutant_catch_dir,$(1))/real/sim.log
	@grep -E $(MUTANT_CATCH_LINES) $(call mutant_catch_dir,$(1))/real/sim.log | sed 's/^/$(notdir $(1)) real RTL: /'
	@read bench args < $(1)/bench.args; \
	  { printf '%s\n' $(patsubst rtl/%,$(call mutant_catch_dir,$(1))/mutant/rtl/%,$(TOP_SIM_RTL)) $(TOP_SIM_MODELS) \
	      tb/cpr_stimulus_pkg.sv; cat $(call mutant_catch_dir,$(1))/current/files.f; \
	    echo tests/release_match/$$bench.sv; } > $(call mutant_catch_dir,$(1))/mutant/files.f; \
	  $(call mutant_catch_run,$(call mutant_catch_dir,$(1))/mutant,$$bench,$$args); \
	  grep -q '^RELEASE MATCH FAILED at .* port ' $(call mutant_catch_dir,$(1))/mutant/sim.log \
	    || { echo "MUTANT CATCH FAILED: $(notdir $(1)) survives $$bench $$args"; tail -5 $(call mutant_catch_dir,$(1))/mutant/sim.log; exit 1; }
	@grep -E '^RELEASE MATCH FAILED at .* port ' $(call mutant_catch_dir,$(1))/mutant/sim.log | sed 's/^/$(notdir $(1)) mutant: /'
endef

mutant-catch:
	@status=0; for case in $(MUTANT_CATCH_CASES); do \
	  $(MAKE) -s --no-print-directory mutant-catch-case MUTANT_CASE=$$case || status=1; \
	done; exit $$status

# One case alone, as make mutant-catch-case MUTANT_CASE=FOLDER
mutant-catch-case:
	$(call release_match_reference,$(MUTANT_CATCH_DIR)/1f68c2b,1f68c2b)
	$(call mutant_catch_case,$(MUTANT_CASE))

# The fusion's inner test with bit 15 of lane 4's pivot difference stuck at 0 is proved equivalent
# (make mutant-proof), so the bench must pass on it and the catch must fail. A sed script that matches
# no line must fail before any run.
MUTANT_CATCH_BAD := $(TEST_BUILD)/mutant_catch_bad

mutant-catch-bad:
	@mkdir -p $(MUTANT_CATCH_BAD)/cases/no_change
	@echo 's/^no such line$$/x/' > $(MUTANT_CATCH_BAD)/cases/no_change/damage.sed
	@echo 'release_match_tb' > $(MUTANT_CATCH_BAD)/cases/no_change/bench.args
	! $(MAKE) -s mutant-catch-case MUTANT_CASE=$(MUTANT_CATCH_BAD)/cases/no_change MUTANT_CATCH_DIR=$(MUTANT_CATCH_BAD) \
	  > $(MUTANT_CATCH_BAD)/no_change.log 2>&1
	@grep "MUTANT CATCH FAILED: $(MUTANT_CATCH_BAD)/cases/no_change/damage.sed changes ''" $(MUTANT_CATCH_BAD)/no_change.log
	! $(MAKE) -s mutant-catch-case MUTANT_CASE=tests/cases/mutant_fusion_inner MUTANT_CATCH_DIR=$(MUTANT_CATCH_BAD) \
	  > $(MUTANT_CATCH_BAD)/fusion_inner.log 2>&1
	@grep -E 'mutant in|real RTL' $(MUTANT_CATCH_BAD)/fusion_inner.log
	@grep 'MUTANT CATCH FAILED: mutant_fusion_inner survives' $(MUTANT_CATCH_BAD)/fusion_inner.log
	@grep -q '^RELEASE MATCH PASS' $(MUTANT_CATCH_BAD)/mutant_fusion_inner/mutant/sim.log

.PHONY: mutant-catch mutant-catch-case mutant-catch-bad

# POWER RATES
# The testbench's workload run, with monitors bound to every clock gate and SRAM model, counts the
# enables and clock edges over its steady-traffic window. The bench's clock order is fixed as in
# make clock-order, and the rates are taken only from a run that ends with BENCH PASS. A run that
# ends early, fails, or finds no gate fails the target, and so does a gate whose output edges differ
# from the cycles with its enable or test_enable high. The monitor sits on the clock_gate wrapper,
# so it sees the cell's GCLK but the wrapper's enables, ahead of the cell's ENA and SE pins.
POWER_DIR     := $(TEST_BUILD)/power_rates
POWER_BENCH   := $(shell python3 -c 'import json; print(*json.load(open("designs/cpr_top.json"))["bench"]["files"])')
POWER_SOURCES := $(TOP_SIM_RTL) $(POWER_BENCH) $(filter-out $(POWER_BENCH),$(TOP_SIM_MODELS)) \
                 tests/xstate/bench_clock_order.sv tests/power/power_rates_probe.sv
POWER_SEED    := 1

# $(1) clock that rises second
power_rates_args = +test=workload +late_clock=$(1) +seed=$(POWER_SEED)

# $(1) folder, $(2) clock that rises second, $(3) more sources, if any
define power_rates_run
	@rm -f $(1)/rates.txt && mkdir -p $(1)
	@printf '%s\n' $(POWER_SOURCES) $(3) > $(1)/files.f
	@$(call sim_check,$(1),cpr_tb,$(call power_rates_args,$(2)),$(GATE_CELL_MODELS)); \
	  echo "SIMULATOR EXIT $$?" >> $(1)/sim.log
endef

power-rates:
	$(call power_rates_run,$(POWER_DIR),eq)
	@$(PYTHON_EXE) tests/power/rates_table.py $(POWER_DIR)/sim.log $(POWER_DIR)/rates.txt \
	  "$(call power_rates_args,eq)"

# With the equalizer block first the workload fails, and no rates may come from it.
power-rates-bad:
	$(call power_rates_run,$(POWER_DIR)_bad,dm)
	! $(PYTHON_EXE) tests/power/rates_table.py $(POWER_DIR)_bad/sim.log $(POWER_DIR)_bad/rates.txt \
	  "$(call power_rates_args,dm)" > $(POWER_DIR)_bad/table.log 2>&1
	@grep 'power rates FAILED: the run ends with BENCH FAIL' $(POWER_DIR)_bad/table.log
	@test ! -e $(POWER_DIR)_bad/rates.txt

# SE forced high on the cell of lane 0's sequence gate opens it in every cycle. The workload still
# passes, because every register behind that gate that is read loads in a step where the gate is
# open anyway, and only the count of output edges can show it.
power-rates-gate-bad:
	$(call power_rates_run,$(POWER_DIR)_gate_bad,eq,tests/cases/gate_open_bad/force_gate_open.sv)
	@grep -q '^BENCH PASS' $(POWER_DIR)_gate_bad/sim.log
	! $(PYTHON_EXE) tests/power/rates_table.py $(POWER_DIR)_gate_bad/sim.log $(POWER_DIR)_gate_bad/rates.txt \
	  "$(call power_rates_args,eq)" > $(POWER_DIR)_gate_bad/table.log 2>&1
	@cat $(POWER_DIR)_gate_bad/table.log
	@grep -q '^cpr_tb.dut.u_tracker_0.u_correlator.u_gate_sequence passed ' $(POWER_DIR)_gate_bad/table.log
	@grep -q 'power rates FAILED: 1 of [0-9]* clock gates' $(POWER_DIR)_gate_bad/table.log
	@test ! -e $(POWER_DIR)_gate_bad/rates.txt

.PHONY: power-rates power-rates-bad power-rates-gate-bad

# ANALYSIS SCRIPTS
# The area breakdown and the drop map must stop on an input they cannot read in full.
analysis-bad:
	@mkdir -p $(TEST_BUILD)
	! $(PYTHON_EXE) scripts/area_breakdown.py tests/cases/area_bad/tracker.v > $(TEST_BUILD)/area-bad.log 2>&1
	@grep 'AREA FAIL' $(TEST_BUILD)/area-bad.log
	! $(PYTHON_EXE) scripts/ir_map.py tests/cases/ir_map_bad/VSS.voltage.csv --net VSS > $(TEST_BUILD)/ir-map-bad.log 2>&1
	@grep 'IR MAP FAIL' $(TEST_BUILD)/ir-map-bad.log

.PHONY: analysis-bad
