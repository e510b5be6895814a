DESIGN := cft
BUILD := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/cft_func.sdc
CONSTRAINTS := $(FUNC_SDC) constraints/cft_shift.sdc constraints/cft_common.tcl
LAYOUT_SETTINGS ?=
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(LAYOUT_SETTINGS)
PLACED_DEF := $(BUILD)/dplace.def
DPLACE_FROM ?= stitch

include tools/tools.mk

EQUIVALENCE_LIBS = $(shell tclsh scripts/library_list.tcl SS)

.PHONY: all ci tool-names-check tool-names-check-bad synth floorplan pdn scan_swap place stitch spares dplace ci-flow equivalence early \
    check-floorplan check-floorplan-bad picture clean FORCE
.DELETE_ON_ERROR:

all: ci-flow

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# TOOL NAMES
# Only tools/ may name the team's tools or their make variables.
tool-names-check:
	python3 scripts/check_tool_names.py

# A copy of the case for each tool must stop the check, once for each form of
# its name.
tool-names-check-bad:
	@rm -rf build/tool_names_bad
	@python3 scripts/check_tool_names.py --fill-case tests/cases/tool_command_outside.mk build/tool_names_bad
	@if python3 scripts/check_tool_names.py build/tool_names_bad/*.mk > build/tool_names_bad/check.log; then \
	    cat build/tool_names_bad/check.log; echo "the tool name check passed a tool named outside tools/"; exit 1; fi
	@cat build/tool_names_bad/check.log
	@test $$(grep -c "^FAIL .*:4: names the variable" build/tool_names_bad/check.log) -eq 4
	@test $$(grep -c "^FAIL .*:9: names [a-z]*$$" build/tool_names_bad/check.log) -eq 8

# PATCHED SOURCES
# $(1) folder, $(2) patches in the order that they apply. The folder gets a copy
# of the RTL, model and bench with every patch applied.
define patch-sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl model tb $(1)/
	for patch in $(2); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
endef

# BENCH ON OTHER SOURCES
# $(1) folder, $(2) patches in the order that they apply, $(3) design description
# whose sources lie under $(4), $(5) sign-off configuration, $(6) plusargs of the
# one run, $(7) output folder. The run may fail, and the caller reads its log.
define run-bench-case
	$(call patch-sources,$(1)/src,$(2))
	python3 -c 'import json; \
	    text = open("$(3)").read().replace("$(4)/", "$(1)/src/"); \
	    design = json.loads(text); \
	    design["bench"]["plusargs"] = ["$(6)"]; \
	    json.dump(design, open("$(1)/design.json", "w"), indent=2)'
	sed 's#^design = .*#design = "$(1)/design.json"#' $(5) > $(1)/$(notdir $(5))
	signoff run $(1)/$(notdir $(5)) --only bench --out $(7) > $(1)/signoff.log 2>&1 || test $$? -eq 1
	@grep -h -e '^MISMATCH' -e '^BENCH' $(7)/bench/run.*.log || true
endef

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes. Each stage
# depends on a file of the sums of its inputs, which is rewritten only when they differ.
define stamp
$(BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new
	@echo "parameters $(CFT_PARAMETERS)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# STAGES
SYNTH_INPUTS := design.json $(RTL_FILES) $(CONSTRAINTS) flow/settings.tcl $(TOOL_FILES)
$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(SYNTH_DIR)/$(DESIGN).v: $(BUILD)/synth.inputs
	$(call run-synthesis,$(SYNTH_DIR),$(FUNC_SDC))

LAYOUT_INPUTS := $(FLOW_COMMON) $(CONSTRAINTS) tools/tools.mk
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=
$(eval $(call stamp,floorplan,$(SYNTH_DIR)/$(DESIGN).v $(FLOORPLAN_SCRIPT) $(FLOORPLAN_INPUTS) $(LAYOUT_INPUTS)))
$(eval $(call stamp,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl flow/pdn_grid.tcl $(LAYOUT_INPUTS)))
$(eval $(call stamp,scan_swap,$(BUILD)/pdn.odb flow/scan_swap.tcl $(LAYOUT_INPUTS)))
$(eval $(call stamp,place,$(BUILD)/scan_swap.odb flow/place.tcl $(LAYOUT_INPUTS)))
$(eval $(call stamp,stitch,$(BUILD)/place.odb flow/scan_stitch.tcl $(LAYOUT_INPUTS)))
$(eval $(call stamp,spares,$(BUILD)/stitch.odb flow/spares.tcl $(LAYOUT_INPUTS)))
$(eval $(call stamp,dplace,$(BUILD)/$(DPLACE_FROM).odb flow/detail_place.tcl $(LAYOUT_INPUTS)))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run-layout,floorplan,$(FLOORPLAN_SCRIPT))
$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call run-layout,pdn,flow/pdn.tcl)
$(BUILD)/scan_swap.odb: $(BUILD)/scan_swap.inputs
	$(call run-layout,scan_swap,flow/scan_swap.tcl)
$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run-layout,place,flow/place.tcl)
$(BUILD)/stitch.odb: $(BUILD)/stitch.inputs
	$(call run-layout,stitch,flow/scan_stitch.tcl)
$(BUILD)/spares.odb: $(BUILD)/spares.inputs
	$(call run-layout,spares,flow/spares.tcl)
$(BUILD)/dplace.odb: $(BUILD)/dplace.inputs
	$(call run-layout,dplace,flow/detail_place.tcl)

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan_swap: $(BUILD)/scan_swap.odb
place: $(BUILD)/place.odb
stitch: $(BUILD)/stitch.odb
spares: $(BUILD)/spares.odb
dplace: $(BUILD)/dplace.odb

ci-flow: dplace check-floorplan

# CHECKS
EQUIVALENCE_NETLIST ?= $(BUILD)/dplace.v
EQUIVALENCE_DIR ?= $(BUILD)/equivalence
equivalence: $(BUILD)/dplace.odb
	$(call run-equivalence,$(EQUIVALENCE_DIR),$(EQUIVALENCE_NETLIST))

early: $(BUILD)/dplace.odb
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

FLOORPLAN_CHECK = SYNC_LIST=$(SYNTH_DIR)/sync_instances.txt openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/dplace.odb
	CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan.def \
	    $(FLOORPLAN_CHECK) > $(BUILD)/check_floorplan.log 2>&1 || { grep "FAIL\|Error" $(BUILD)/check_floorplan.log; exit 1; }
	CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) \
	    $(FLOORPLAN_CHECK) > $(BUILD)/check_placed.log 2>&1 || { grep "FAIL\|Error" $(BUILD)/check_placed.log; exit 1; }
	@grep -h "^CHECK" $(BUILD)/check_floorplan.log $(BUILD)/check_placed.log

# Settings with the wrong aspect must stop the check.
check-floorplan-bad: $(BUILD)/dplace.odb
	@if CHECK_SETTINGS=tests/cases/settings_wrong_aspect.tcl CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan.def \
	    $(FLOORPLAN_CHECK) > $(BUILD)/check_bad.log 2>&1; then \
	    echo "the floorplan check passed a wrong aspect"; exit 1; fi
	@grep "FAIL aspect" $(BUILD)/check_bad.log

# PICTURE
picture: $(BUILD)/dplace.odb
	PICTURE_VIEW=routed PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(BUILD)/layout.png PICTURE_WIDTH=480 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1

clean:
	rm -rf $(BUILD)

include flow/late.mk
include flow/handoff.mk
include eco/eco1.mk
include grade/grade.mk
include spare/spare.mk
include metal_eco/metal_eco.mk
include compact/compact.mk
include doc/docs.mk
