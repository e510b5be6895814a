# RELEASE 3.1: COMPACT DERIVATIVE
# The function of Release 2.2 with the age sweep of Release 3.1, at 833 ps, with
# the spare cells of Release 2.1, in the chip's smaller slot. Its sources are the
# released ones with every patch of Releases 1.1 to 2.2 and those in compact/
# applied, and it runs the flow's own stages under its own build folder with the
# settings in compact/: the slot, the channels, the backend pair, the pin
# sequence of Release 2.1 and the tree aim.
COMPACT := cft_1200_compact
COMPACT_BUILD := build/$(COMPACT)
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_FINAL := $(COMPACT_BUILD)/final
COMPACT_PATCHES := $(METAL_ECO_PATCHES) $(sort $(wildcard compact/*.patch))
COMPACT_RTL_FILES := $(addprefix $(COMPACT_SRC)/,$(RTL_FILES))
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_TARGETS := compact/floorplan_targets.tcl
COMPACT_PIN_SEQUENCE := compact/pin_sequence.txt

include tools/ir.mk

.PHONY: compact-source compact-flow compact-check-floorplan compact-check-floorplan-bad compact-equivalence \
    compact-early compact-views compact-checks compact-pin-sequence compact-pin-sequence-check compact-picture \
    compact-read-back compact-pin-table compact-pair-report compact-placed-ir compact-clean

ifneq ($(BUILD),$(COMPACT_BUILD))

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) FUNC_SDC=$(GRADE_SDC) \
    RTL_FILES="$(COMPACT_RTL_FILES)" LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
    FLOORPLAN_INPUTS=$(COMPACT_PIN_SEQUENCE) LATE_SETTINGS=compact/layout_settings.tcl DPLACE_FROM=spares

# PATCHED SOURCES
$(COMPACT_SRC)/patched: $(COMPACT_PATCHES) $(RTL_FILES) $(BENCH_SOURCES)
	$(call patch-sources,$(COMPACT_SRC),$(COMPACT_PATCHES))
	touch $@

compact-source: $(COMPACT_SRC)/patched

include compact/bench.mk

# PIN SEQUENCE
# Each edge's signal pins in their order along it, from the final DEF of
# Release 2.1. The committed file must equal what the DEF gives.
compact-pin-sequence: $(SPARE_FINAL)/$(DESIGN).def scripts/pin_sequence.py
	python3 scripts/pin_sequence.py --def $< --out $(COMPACT_PIN_SEQUENCE)

compact-pin-sequence-check: $(SPARE_FINAL)/$(DESIGN).def scripts/pin_sequence.py
	@mkdir -p $(COMPACT_BUILD)
	python3 scripts/pin_sequence.py --def $< --out $(COMPACT_BUILD)/pin_sequence.txt
	diff $(COMPACT_PIN_SEQUENCE) $(COMPACT_BUILD)/pin_sequence.txt

# STAGES
compact-flow: compact-source
	+$(COMPACT_MAKE) ci-flow

compact-equivalence: compact-flow
	+$(COMPACT_MAKE) equivalence

compact-early: compact-flow
	signoff run signoff/$(COMPACT).toml --early $(COMPACT_BUILD)/dplace.def

compact-views: compact-flow
	+$(COMPACT_MAKE) gds views

# Any stage of the common rules on the compact layout, such as compact-stage-groute
compact-stage-%: compact-source
	+$(COMPACT_MAKE) $*

# FLOORPLAN CHECK
# With the derivative's targets: slot, aspect, utilization, channels and the
# rows in them, the backend pair, and each edge's pin sequence.
compact-check-floorplan: compact-flow
	+$(COMPACT_MAKE) check-floorplan
	@grep -h "pin_sequence\|channel\|slot\|backend_pair\|utilization" $(COMPACT_BUILD)/check_floorplan.log

# Two neighbouring header pins swapped in the floorplan must stop the check.
COMPACT_FLOORPLAN_CHECK = CHECK_TARGETS=$(COMPACT_TARGETS) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
    SYNC_LIST=$(COMPACT_BUILD)/synth/sync_instances.txt openroad -exit -no_splash scripts/check_floorplan.tcl

compact-check-floorplan-bad: compact-flow
	awk -f tests/cases/pin_sequence_swapped.awk $(COMPACT_BUILD)/floorplan.def > $(COMPACT_BUILD)/floorplan_swapped.def
	@if CHECK_SETTINGS=flow/settings.tcl CHECK_STAGE=floorplan CHECK_DEF=$(COMPACT_BUILD)/floorplan_swapped.def \
	    $(COMPACT_FLOORPLAN_CHECK) > $(COMPACT_BUILD)/check_swapped.log 2>&1; then \
	    echo "the floorplan check passed two swapped pins"; exit 1; fi
	@grep "FAIL pin_sequence: left edge" $(COMPACT_BUILD)/check_swapped.log

# BACKEND PAIR PATHS
# Worst setup at SS of the pair's address and read classes on the database of
# a stage: dplace with ideal clocks, or a later one with the built tree.
COMPACT_PAIR_STAGE ?= global_route

compact-pair-report:
	$(call run-pair-paths,$(COMPACT_BUILD)/$(COMPACT_PAIR_STAGE).odb,$(COMPACT_BUILD)/$(COMPACT_PAIR_STAGE).pair.rpt,\
	    FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_BUILD=$(COMPACT_BUILD) FLOW_SDC=$(GRADE_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	    PAIR_CLOCKS_BUILT=$(if $(filter dplace,$(COMPACT_PAIR_STAGE)),0,1))

# PLACED IR ESTIMATE
# The tree database with its M9 straps drawn again at the released pitch of
# 3.0 um per net, at 2.4 um and at the compact pitch of 2.0 um.
compact-placed-ir: private FUNC_SDC := $(GRADE_SDC)
compact-placed-ir:
	$(call run-placed-ir,$(COMPACT_BUILD)/cts.odb,$(COMPACT_BUILD)/ir/cts_3.0.rpt,3.0,1.0)
	$(call run-placed-ir,$(COMPACT_BUILD)/cts.odb,$(COMPACT_BUILD)/ir/cts_2.4.rpt,2.4,0.7)
	$(call run-placed-ir,$(COMPACT_BUILD)/cts.odb,$(COMPACT_BUILD)/ir/cts_2.0.rpt,2.0,0.5)

# OWN SIGN-OFF SCRIPTS ON THE COMPACT LAYOUT
compact-checks: compact-source
	@status=0; \
	for check in clock-report own-checks hold-report scan-sim xprop-sim; do \
	    $(COMPACT_MAKE) $$check || status=1; \
	done; \
	$(COMPACT_MAKE) equivalence EQUIVALENCE_NETLIST=$(COMPACT_FINAL)/$(DESIGN).v \
	    EQUIVALENCE_DIR=$(COMPACT_FINAL)/equivalence || status=1; \
	$(MAKE) --no-print-directory compact-check-floorplan || status=1; \
	$(MAKE) --no-print-directory compact-pin-sequence-check || status=1; \
	$(MAKE) --no-print-directory spare-check SPARE_PLAN=$(COMPACT_BUILD)/spares.plan \
	    SPARE_CHECK_DB=$(COMPACT_FINAL)/$(DESIGN).odb || status=1; \
	exit $$status

# HAND-OFF
compact-read-back:
	$(COMPACT_MAKE) HANDOFF_DIR=$(COMPACT_BUILD)/handoff read-back

compact-pin-table:
	$(COMPACT_MAKE) HANDOFF_DIR=$(COMPACT_BUILD)/handoff pin-table

# ROUTED PICTURE
compact-picture: $(COMPACT_FINAL)/$(DESIGN).def
	PICTURE_VIEW=routed PICTURE_DEF=$< PICTURE_PNG=runs/layout_cft_1200_compact_routed.png PICTURE_WIDTH=600 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(COMPACT_FINAL)/picture.log 2>&1

compact-clean:
	rm -rf $(COMPACT_BUILD)

else
export FLOW_SETTINGS = $(LAYOUT_SETTINGS)
export CHECK_TARGETS = $(COMPACT_TARGETS)
export FLOW_LATE_SETTINGS = $(LATE_SETTINGS)
export FLOW_DPLACE_FROM = $(DPLACE_FROM)
endif
