# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
EQCHECK_THREADS ?= 8

SYNTH_SCRIPT := tools/synth.tcl
EQCHECK_JOB := tools/eqcheck.yaml
TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# SYNTHESIS
# $(1) output folder, $(2) SDC; the RTL comes from RTL_FILES.
define run-synthesis
	@mkdir -p $(1)
	$(GATESYN) --run-record $(1)/run.json $(SYNTH_SCRIPT) $(1) $(SYNTH_THREADS) $(2) $(RTL_FILES) \
	    > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log
endef

# LAYOUT STAGES
# $(1) stage name, $(2) script; each stage reads the previous database in $(BUILD).
define run-layout
	FLOW_BUILD=$(BUILD) FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(SYNTH_DIR)/$(DESIGN).v \
	FLOW_SYNC_LIST=$(SYNTH_DIR)/sync_instances.txt \
	$(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(BUILD)/$(1).log $(2) \
	    > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }
endef

# EQUIVALENCE
# The reference is the RTL without scan_out, the candidate the last placed netlist
# with scan_out turned into a wire; scan_en is held low. The checker refuses a path
# through a link, so it runs in the real folder with its inputs one folder below.
define run-equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	python3 scripts/drop_output_port.py scan_out $(2) $(1)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(EQUIVALENCE_LIBS))|' \
	    -e 's|@THREADS@|$(EQCHECK_THREADS)|' $(EQCHECK_JOB) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
endef

space := $(subst ,, )
comma := ,
