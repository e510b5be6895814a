# 1.2 GHZ GRADE
# The Release 1.1 function at a core period of 833 ps, in the slot of Release
# 1.0. Its sources are the released ones with the ECO patches and then the
# grade's own patches applied, and it runs the same stages under its own build
# folder, with its own function-mode constraints and the released floorplan.
GRADE := cft_1200
GRADE_BUILD := build/$(GRADE)
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_SDC := constraints/cft_1200_func.sdc
GRADE_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard grade/*.patch))
GRADE_RTL_FILES := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
MACRO_MASTERS := fakeram_256x64 fakeram7_256x32
RELEASED_FLOORPLAN := build/cft/floorplan.def
GRADE_KEPT_FLOORPLAN := $(GRADE_BUILD)/kept_floorplan.def

include tools/grade.mk

.PHONY: grade-source grade-flow grade-views grade-checks grade-equivalence grade-early grade-check-floorplan \
    grade-baseline grade-clean grade-picture

# The inner make runs the common rules with the grade's folder and inputs.
ifneq ($(BUILD),$(GRADE_BUILD))

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) FUNC_SDC=$(GRADE_SDC) \
    RTL_FILES="$(GRADE_RTL_FILES)" FLOORPLAN_SCRIPT=flow/floorplan_kept.tcl \
    FLOORPLAN_INPUTS=$(GRADE_KEPT_FLOORPLAN) FLOW_KEPT_FLOORPLAN=$(GRADE_KEPT_FLOORPLAN) \
    LATE_SETTINGS=grade/layout_settings.tcl

# PATCHED SOURCES
# ECO patches first, in name order, then the grade's.
$(GRADE_SRC)/patched: $(GRADE_PATCHES) $(RTL_FILES) $(BENCH_SOURCES)
	$(call patch-sources,$(GRADE_SRC),$(GRADE_PATCHES))
	touch $@

grade-source: $(GRADE_SRC)/patched

include grade/bench.mk

# The released floorplan without its cells and nets: die, rows, tracks, pins
# and macros.
$(RELEASED_FLOORPLAN): $(BUILD)/floorplan.odb ;
$(GRADE_KEPT_FLOORPLAN): $(RELEASED_FLOORPLAN) scripts/kept_floorplan.py
	@mkdir -p $(@D)
	python3 scripts/kept_floorplan.py --def $< $(foreach master,$(MACRO_MASTERS),--macro $(master)) --out $@

# BASELINE
# The released routed layout timed against the grade's constraints at SS, by
# path class and with its worst paths.
GRADE_BASELINE := $(GRADE_BUILD)/baseline
grade-baseline: private FUNC_SDC := $(GRADE_SDC)
grade-baseline: $(FINAL)/$(DESIGN).def
	@mkdir -p $(GRADE_BASELINE)
	-@$(call run-clock-report,SS,$(GRADE_BASELINE)/clock_SS.rpt)
	$(call run-path-report,SS,$(FINAL)/$(DESIGN).def,$(FINAL)/$(DESIGN).spef,$(GRADE_SDC),$(GRADE_BASELINE)/paths_SS.rpt)
	@sed -n '/^SETUP BY PATH CLASS/,/^$$/p' $(GRADE_BASELINE)/clock_SS.rpt
	@head -3 $(GRADE_BASELINE)/paths_SS.rpt

# STAGES
# Through detailed placement, the floorplan checks, equivalence and the early
# sign-off, as CI runs them; then the late stages and the hand-off views.
grade-flow: grade-source $(GRADE_KEPT_FLOORPLAN)
	+$(GRADE_MAKE) ci-flow

grade-check-floorplan: grade-flow
	+$(GRADE_MAKE) check-floorplan

grade-equivalence: grade-flow
	+$(GRADE_MAKE) equivalence

grade-early: grade-flow
	signoff run signoff/$(GRADE).toml --early $(GRADE_BUILD)/dplace.def

grade-views: grade-flow
	+$(GRADE_MAKE) gds views

# OWN SIGN-OFF SCRIPTS ON THE GRADE'S LAYOUT
# Equivalence here is of the routed netlist, against the grade's RTL.
grade-checks: grade-source
	@status=0; \
	for check in clock-report own-checks hold-report scan-sim xprop-sim; do \
	    $(GRADE_MAKE) $$check || status=1; \
	done; \
	$(GRADE_MAKE) equivalence EQUIVALENCE_NETLIST=$(GRADE_BUILD)/final/$(DESIGN).v \
	    EQUIVALENCE_DIR=$(GRADE_BUILD)/final/equivalence || status=1; \
	exit $$status

# ROUTED PICTURE
grade-picture: $(GRADE_BUILD)/final/$(DESIGN).def
	PICTURE_VIEW=routed PICTURE_DEF=$< PICTURE_PNG=runs/layout_cft_1200_routed.png PICTURE_WIDTH=600 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(GRADE_BUILD)/final/picture.log 2>&1

grade-clean:
	rm -rf $(GRADE_BUILD)

else
export FLOW_KEPT_FLOORPLAN
export FLOW_LATE_SETTINGS = $(LATE_SETTINGS)
endif
