# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION  = $(shell $(SYNTH) --version | head -1)
SYNTH_SUMMARY  = grep -h -E 'FLOW-04[06]'

# LAYOUT
ROUTER        := laypnr
ROUTER_RUN     = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit
ROUTER_VERSION = $(shell $(ROUTER) -version)
ROUTER_HOOKS  := tools/router_hooks.tcl

# SIMULATION
SIMULATOR     := poppy
SIM_RUN        = $(SIMULATOR) sim

# $(1) folder holding files.f, $(2) bench top, $(3) plusargs, $(4) library files. Every run has a time
# limit and a log size limit, because a bad run once wrote 40 GB of log.
sim_check = timeout $(SIM_SECONDS) prlimit --fsize=$(SIM_LOG_BYTES) \
              $(SIM_RUN) $(addprefix -v ,$(4)) -f $(1)/files.f --top $(2) --seed 1 --threads 1 $(3) \
              > $(1)/sim.log 2>&1

# $(1) bench top, $(2) plusargs and sources. A netlist runs as zero-delay logic, without the
# cells' specify blocks.
netlist_sim = $(SIM_RUN) -nospecify --threads 1 --seed 1 --top $(1) $(2)

# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_RUN      = $(EQUIV) --config
EQUIV_JOB     := tools/eqcheck_job.yaml

# EQUIVALENCE RUN
# The checker refuses inputs in its own folder and paths through links, so the inputs go one folder
# below a real folder. scan_out leaves both sides: the RTL ties it low, the chains drive it.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
               OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))) \
             $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(1) netlist, $(2) folder, $(3) synthesis stages, $(4) RTL
define equiv_run
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH) ref --top tracker $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1
	sed -e 's/^\(\s*\)output \(.*\) scan_out;/\1wire \2 scan_out;/' \
	    -e '/^module tracker/,/);/s/\bscan_out,\s*//' $(1) > $(2)/in/tracker.v
	cp -r $(3) $(2)/in/stages
	sed -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))|' $(EQUIV_JOB) > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_RUN) job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
comma := ,
