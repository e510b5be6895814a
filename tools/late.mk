# TOOLS OF THE LATE STAGES
POPPY ?= poppy
LATE_THREADS ?= 4
SIM_THREADS ?= 4

# LAYOUT STAGES AFTER PLACEMENT
# $(1) stage name, $(2) script, $(3) further settings. These stages time both
# modes, so they also get the shift constraints, and the last one writes into FINAL.
define run-late-layout
	@mkdir -p $(FINAL)
	$(3) FLOW_BUILD=$(BUILD) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_FINAL=$(FINAL) \
	$(LAYPNR) -exit -no_splash -threads $(LATE_THREADS) -log $(BUILD)/$(1).log $(2) \
	    > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1).log; exit 1; }
endef

# TIMING VIEWS
# $(1) corner; one session each.
define run-view
	FLOW_BUILD=$(BUILD) FLOW_SDC=$(FUNC_SDC) FLOW_FINAL=$(FINAL) FLOW_VIEW_CORNER=$(1) FLOW_VIEW_SDC=$(VIEW_SDC) \
	$(LAYPNR) -exit -no_splash -threads $(LATE_THREADS) -log $(FINAL)/views_$(1).log flow/views.tcl \
	    > /dev/null 2>&1 || { tail -20 $(FINAL)/views_$(1).log; exit 1; }
endef

# OWN CHECKS
# $(1) corner, $(2) report, $(3) further settings, $(4) mode (func when left
# out), which also picks the constraints; the status is the script's.
define run-clock-report
	CLOCK_CORNER=$(1) CLOCK_MODE=$(or $(4),func) CLOCK_DEF=$(FINAL)/$(DESIGN).def CLOCK_SPEF=$(FINAL)/$(DESIGN).spef \
	CLOCK_SDC=$(if $(filter shift,$(4)),$(SHIFT_SDC),$(FUNC_SDC)) CLOCK_REPORT=$(2) $(3) \
	$(LAYPNR) -exit -no_splash -threads $(LATE_THREADS) -log $(basename $(2)).log scripts/clock_report.tcl > /dev/null 2>&1
endef

# $(1) stage (floorplan or final), $(2) DEF, $(3) report
define run-own-checks
	OWN_STAGE=$(1) OWN_DEF=$(2) OWN_REPORT=$(3) \
	$(LAYPNR) -exit -no_splash -threads $(LATE_THREADS) -log $(basename $(3)).log scripts/own_checks.tcl > /dev/null 2>&1
endef

# FOUR-STATE SIMULATION
# $(1) testbench top, $(2) log, $(3) sources. Cell models run without their
# timing, and the simulator ends with 1 on any $error.
define run-sim
	$(POPPY) sim -nospecify --threads $(SIM_THREADS) --seed 1 --top $(1) $(3) > $(2) 2>&1
endef
