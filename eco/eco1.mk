# RELEASE 1.1 ECO
# NO_BACKEND verdicts carry the decode fields. The RTL, model and bench changes
# are patches applied to a copy, and the layout change is a script on the
# released routed database, so that the Release 1.0 build stays as it is.
ECO_BUILD := $(BUILD)/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_FINAL := $(ECO_BUILD)/final
ECO_START := $(FINAL)/$(DESIGN).odb
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
BENCH_SOURCES := $(shell find model tb -type f | sort)

.PHONY: eco1-source eco1-synth eco1 eco1-views eco1-equivalence eco1-checks

# The views and checks of the ECO layout run in a second make with FINAL set to
# its folder, which must not see the rules below a second time.
ifneq ($(FINAL),$(ECO_FINAL))

# PATCHED SOURCES
$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL_FILES) $(BENCH_SOURCES)
	$(call patch-sources,$(ECO_SRC),$(ECO_PATCHES))
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/patched ;

eco1-source: $(ECO_SRC)/patched

# RESYNTHESIS
# The patched RTL through the same synthesis, as the reference of equivalence.
$(eval $(call stamp,eco1/synth,design.json $(ECO_RTL_FILES) $(CONSTRAINTS) flow/settings.tcl $(TOOL_FILES)))
$(ECO_BUILD)/synth/$(DESIGN).v: private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_BUILD)/synth/$(DESIGN).v: $(BUILD)/eco1/synth.inputs
	$(call run-synthesis,$(ECO_BUILD)/synth,$(FUNC_SDC))

eco1-synth: $(ECO_BUILD)/synth/$(DESIGN).v

# LAYOUT ECO
# On the released database, then extraction and timing as for the base.
$(eval $(call stamp,eco1/layout,$(FINAL)/$(DESIGN).def eco/eco1.tcl eco/eco1_timing.tcl flow/final_timing.tcl $(LATE_INPUTS)))
$(ECO_FINAL)/$(DESIGN).def: private BUILD := $(ECO_BUILD)
$(ECO_FINAL)/$(DESIGN).def: private FINAL := $(ECO_FINAL)
$(ECO_FINAL)/$(DESIGN).def: $(BUILD)/eco1/layout.inputs
	$(call run-late-layout,layout,eco/eco1.tcl,ECO_START=$(ECO_START))
	$(call run-extraction,$(FINAL)/$(DESIGN).def,$(FINAL)/$(DESIGN).spef)
	$(call run-late-layout,final_timing,eco/eco1_timing.tcl)

eco1: $(ECO_FINAL)/$(DESIGN).def

eco1-views: $(ECO_FINAL)/$(DESIGN).def $(ECO_BUILD)/synth/$(DESIGN).v
	$(MAKE) --no-print-directory FINAL=$(ECO_FINAL) gds views

# EQUIVALENCE
# The routed ECO netlist against the patched RTL. The hints must come from the
# resynthesis of the patched RTL: with those of the base synthesis the checker
# finds no relation between the registers and gives no answer.
eco1-equivalence: private RTL_FILES := $(ECO_RTL_FILES)
eco1-equivalence: private SYNTH_DIR := $(ECO_BUILD)/synth
eco1-equivalence: $(ECO_FINAL)/$(DESIGN).def $(ECO_BUILD)/synth/$(DESIGN).v
	$(call run-equivalence,$(ECO_BUILD)/equivalence,$(ECO_FINAL)/$(DESIGN).v)

# OWN SIGN-OFF SCRIPTS ON THE ECO LAYOUT
eco1-checks: $(ECO_SRC)/patched
	@status=0; \
	for check in clock-report own-checks hold-report scan-sim; do \
	    $(MAKE) --no-print-directory FINAL=$(ECO_FINAL) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory RTL_FILES="$(ECO_RTL_FILES)" XPROP_DIR=$(ECO_BUILD)/xprop xprop-sim || status=1; \
	$(MAKE) --no-print-directory eco1-equivalence || status=1; \
	exit $$status

endif
