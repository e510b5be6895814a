# SPARE CELLS
# The grade's layout with clusters of spare cells for a metal-only fix. Its
# sources are the grade's with the Release 2.1 bench patch on top, and it runs
# the grade's stages under its own build folder, with a stage that places the
# spares between the scan stitch and detailed placement.
SPARE := cft_1200_spare
SPARE_BUILD := build/$(SPARE)
SPARE_SRC := $(SPARE_BUILD)/src
SPARE_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard spare/*.patch))
SPARE_RTL_FILES := $(addprefix $(SPARE_SRC)/,$(RTL_FILES))
SPARE_KEPT_FLOORPLAN := $(SPARE_BUILD)/kept_floorplan.def
SPARE_FINAL := $(SPARE_BUILD)/final

include tools/checks.mk

.PHONY: spare-source spare-flow spare-check-floorplan spare-equivalence spare-early spare-views spare-checks \
    spare-check spare-check-bad spare-table spare-picture spare-map spare-clean

ifneq ($(BUILD),$(SPARE_BUILD))

SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) FUNC_SDC=$(GRADE_SDC) \
    RTL_FILES="$(SPARE_RTL_FILES)" FLOORPLAN_SCRIPT=flow/floorplan_kept.tcl \
    FLOORPLAN_INPUTS=$(SPARE_KEPT_FLOORPLAN) FLOW_KEPT_FLOORPLAN=$(SPARE_KEPT_FLOORPLAN) \
    LATE_SETTINGS=spare/layout_settings.tcl DPLACE_FROM=spares

# PATCHED SOURCES
# ECO patches, the grade's, then the Release 2.1 bench patch.
$(SPARE_SRC)/patched: $(SPARE_PATCHES) $(RTL_FILES) $(BENCH_SOURCES)
	$(call patch-sources,$(SPARE_SRC),$(SPARE_PATCHES))
	touch $@

spare-source: $(SPARE_SRC)/patched

include spare/bench.mk

$(SPARE_KEPT_FLOORPLAN): $(RELEASED_FLOORPLAN) scripts/kept_floorplan.py
	@mkdir -p $(@D)
	python3 scripts/kept_floorplan.py --def $< $(foreach master,$(MACRO_MASTERS),--macro $(master)) --out $@

# STAGES
spare-flow: spare-source $(SPARE_KEPT_FLOORPLAN)
	+$(SPARE_MAKE) ci-flow

spare-check-floorplan: spare-flow
	+$(SPARE_MAKE) check-floorplan

spare-equivalence: spare-flow
	+$(SPARE_MAKE) equivalence

spare-early: spare-flow
	signoff run signoff/$(SPARE).toml --early $(SPARE_BUILD)/dplace.def

spare-views: spare-flow
	+$(SPARE_MAKE) gds views

# Any stage of the common rules on the spare layout, such as spare-stage-groute
spare-stage-%: spare-source $(SPARE_KEPT_FLOORPLAN)
	+$(SPARE_MAKE) $*

# OWN SIGN-OFF SCRIPTS ON THE SPARE LAYOUT
spare-checks: spare-source
	@status=0; \
	for check in clock-report own-checks hold-report scan-sim xprop-sim; do \
	    $(SPARE_MAKE) $$check || status=1; \
	done; \
	$(SPARE_MAKE) equivalence EQUIVALENCE_NETLIST=$(SPARE_FINAL)/$(DESIGN).v \
	    EQUIVALENCE_DIR=$(SPARE_FINAL)/equivalence || status=1; \
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DB=$(SPARE_FINAL)/$(DESIGN).odb || status=1; \
	exit $$status

# SPARE CHECK
# Every planned cluster complete and in place, inputs tied, outputs open, and
# every cell of the logic band near a cluster. A metal fix names the spares
# that it connects in SPARE_CHECK_USED. A database goes to the layout tool,
# since no other tool reads it, and is also checked for dont_touch. A DEF
# goes to openroad and carries no dont_touch.
SPARE_CHECK_DEF ?= $(SPARE_BUILD)/dplace.def
SPARE_CHECK_DB ?=
SPARE_CHECK_USED ?=
SPARE_PLAN := $(SPARE_BUILD)/spares.plan
SPARE_CHECK = SPARE_PLAN=$(SPARE_PLAN) openroad -exit -no_splash scripts/spare_check.tcl
SPARE_CHECK_LIST = $(if $(SPARE_CHECK_USED),SPARE_USED=$(SPARE_CHECK_USED))
SPARE_CHECK_OUT = $(if $(SPARE_CHECK_DB),$(SPARE_CHECK_DB:.odb=.spare_db),$(SPARE_CHECK_DEF:.def=.spare))

spare-check:
	$(if $(SPARE_CHECK_DB),$(call run-spare-check-db,SPARE_DB=$(SPARE_CHECK_DB) $(SPARE_CHECK_LIST) \
	    SPARE_REPORT=$(SPARE_CHECK_OUT).rpt,$(SPARE_CHECK_OUT).log),SPARE_DEF=$(SPARE_CHECK_DEF) $(SPARE_CHECK_LIST) \
	    SPARE_REPORT=$(SPARE_CHECK_OUT).rpt $(SPARE_CHECK) > $(SPARE_CHECK_OUT).log 2>&1) \
	    || { cat $(SPARE_CHECK_OUT).rpt; exit 1; }
	@cat $(SPARE_CHECK_OUT).rpt

# A spare cell moved 1.5 um and a cluster without its HB4 delay cell, both
# made from the placed layout, must each stop the spare check.
SPARE_BAD_DIR := build/spare_check_bad

spare-check-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	awk -f tests/cases/spare_moved.awk $(SPARE_CHECK_DEF) > $(SPARE_BAD_DIR)/moved.def
	sed -f tests/cases/spare_missing_hold.sed $(SPARE_CHECK_DEF) > $(SPARE_BAD_DIR)/missing.def
	@for layout in moved missing; do \
	    if SPARE_DEF=$(SPARE_BAD_DIR)/$$layout.def SPARE_REPORT=$(SPARE_BAD_DIR)/$$layout.rpt \
	        $(SPARE_CHECK) > $(SPARE_BAD_DIR)/$$layout.log 2>&1; then \
	        echo "the spare check passed the $$layout layout"; exit 1; fi; \
	done
	@grep -E "^FAIL +place +spare_20_xor2 lies 1\.500 um" $(SPARE_BAD_DIR)/moved.rpt
	@grep -E "^FAIL +cell +spare_20_hold_4 \(HB4xp67_ASAP7_75t_L\) is missing" $(SPARE_BAD_DIR)/missing.rpt

# An input of spare_00_xor2 moved onto a register's output net, and a tie net
# with its dont_touch cleared, both made from the routed database, must each
# stop the spare check with the same list of used spares.
SPARE_BAD_DB = $(or $(SPARE_CHECK_DB),$(SPARE_FINAL)/$(DESIGN).odb)

.PHONY: spare-check-used-bad
spare-check-used-bad:
	@mkdir -p $(SPARE_BAD_DIR)
	@for bad in unlisted_use tie_touchable; do \
	    $(call run-spare-case,tests/cases/spare_$$bad.tcl,$(SPARE_BAD_DB),$(SPARE_BAD_DIR)/$$bad.odb); \
	    if $(call run-spare-check-db,SPARE_DB=$(SPARE_BAD_DIR)/$$bad.odb $(SPARE_CHECK_LIST) \
	        SPARE_REPORT=$(SPARE_BAD_DIR)/$$bad.rpt,$(SPARE_BAD_DIR)/$$bad.log); then \
	        echo "the spare check passed the $$bad database"; exit 1; fi; \
	done
	@grep -E "^FAIL +used +spare_00_xor2 .* is used but not listed" $(SPARE_BAD_DIR)/unlisted_use.rpt
	@grep -E "^FAIL +touch +spare_00_one is not dont_touch" $(SPARE_BAD_DIR)/tie_touchable.rpt

# SPARE TABLE
SPARE_TABLE_DEF ?= $(SPARE_FINAL)/$(DESIGN).def
SPARE_TABLE ?= doc/spare_table.rst

spare-table: $(SPARE_TABLE_DEF)
	python3 scripts/spare_table.py --def $< --out $(SPARE_TABLE)

# ROUTED PICTURE
spare-picture: $(SPARE_FINAL)/$(DESIGN).def
	PICTURE_VIEW=routed PICTURE_DEF=$< PICTURE_PNG=runs/layout_cft_1200_spare_routed.png PICTURE_WIDTH=600 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(SPARE_FINAL)/picture.log 2>&1

# Spare clusters over the band, each with the 20 um circle that it covers
spare-map: $(SPARE_FINAL)/$(DESIGN).def scripts/spare_picture.py
	python3 scripts/spare_picture.py --def $< --plan $(SPARE_PLAN) \
	    $(foreach master,$(MACRO_MASTERS),--lef $(PLATFORM_DIR)/lef/$(master).lef) --out $(SPARE_FINAL)/spares.svg
	magick $(SPARE_FINAL)/spares.svg -colors 64 PNG8:runs/spare_clusters.png

spare-clean:
	rm -rf $(SPARE_BUILD)

else
export FLOW_KEPT_FLOORPLAN
export FLOW_LATE_SETTINGS = $(LATE_SETTINGS)
export FLOW_DPLACE_FROM = $(DPLACE_FROM)
endif
