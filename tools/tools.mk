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

# SIMULATION
SIMULATOR     := poppy
SIM_RUN        = $(SIMULATOR) sim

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
