# RELEASE 2.2: METAL-ONLY ECO ON THE TAPE-OUT LAYOUT
# A hashed NO_BACKEND verdict carries its backend-map index in bits 44:36. The
# RTL, model and bench changes are patches applied to a copy after those of
# Releases 1.1, 2.0 and 2.1, and the layout change is a script on the routed
# database of Release 2.1 that uses spare cells and wiring only. It all builds
# in metal_eco/ under the spare layout's folder, since the spare build's second
# make gives eco1/ there to the Release 1.1 rules.
METAL_ECO := cft_1200_eco1
METAL_ECO_BUILD := $(SPARE_BUILD)/metal_eco
METAL_ECO_SRC := $(METAL_ECO_BUILD)/src
METAL_ECO_FINAL := $(METAL_ECO_BUILD)/final
METAL_ECO_PATCHES := $(SPARE_PATCHES) $(sort $(wildcard metal_eco/*.patch))
METAL_ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("metal_eco/design.json"))["files"]))')
METAL_ECO_TARGETS := metal-eco-synth metal-eco metal-eco-views metal-eco-equivalence metal-eco-own-checks \
    metal-eco-read-back

.PHONY: metal-eco-source metal-eco-checks metal-eco-table metal-eco-layers metal-eco-picture $(METAL_ECO_TARGETS)

ifneq ($(BUILD),$(SPARE_BUILD))

# PATCHED SOURCES
$(METAL_ECO_SRC)/patched: $(METAL_ECO_PATCHES) $(RTL_FILES) $(BENCH_SOURCES)
	$(call patch-sources,$(METAL_ECO_SRC),$(METAL_ECO_PATCHES))
	touch $@

$(METAL_ECO_RTL_FILES): $(METAL_ECO_SRC)/patched ;

metal-eco-source: $(METAL_ECO_SRC)/patched

include metal_eco/bench.mk

# The rest runs in the spare layout's make, after its sources.
$(METAL_ECO_TARGETS): metal-eco-source spare-source $(SPARE_KEPT_FLOORPLAN)
	+$(SPARE_MAKE) $@

# OWN SIGN-OFF SCRIPTS ON THE ECO LAYOUT
# With the spare check on its database, which must find exactly the spares
# that the ECO used.
metal-eco-checks: metal-eco-source spare-source $(SPARE_KEPT_FLOORPLAN)
	@status=0; \
	$(SPARE_MAKE) metal-eco-own-checks || status=1; \
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_DB=$(METAL_ECO_FINAL)/$(DESIGN).odb \
	    SPARE_CHECK_USED=$(METAL_ECO_BUILD)/metal_eco.used_spares.txt || status=1; \
	exit $$status

# RECORDS
# The spare table from the ECO layout, which marks the spares in use, and the
# wiring that changed against the Release 2.1 layout, layer by layer.
metal-eco-table:
	$(MAKE) --no-print-directory spare-table SPARE_TABLE_DEF=$(METAL_ECO_FINAL)/$(DESIGN).def

metal-eco-layers:
	python3 scripts/def_layers.py --start $(SPARE_FINAL)/$(DESIGN).def --final $(METAL_ECO_FINAL)/$(DESIGN).def

# The touched nets, highlighted over the placed cells. Highlights need the
# viewer's window, which runs off screen.
metal-eco-picture:
	printf 'source metal_eco/picture.tcl\nexit\n' > $(METAL_ECO_BUILD)/picture_run.tcl
	PICTURE_DEF=$(METAL_ECO_FINAL)/$(DESIGN).def PICTURE_NETS=$(METAL_ECO_BUILD)/metal_eco.touched_nets.txt \
	    PICTURE_SPARES=$(METAL_ECO_BUILD)/metal_eco.used_spares.txt PICTURE_PNG=runs/metal_eco_nets.png PICTURE_WIDTH=700 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(METAL_ECO_BUILD)/picture_run.tcl > $(METAL_ECO_BUILD)/picture.log 2>&1
	magick runs/metal_eco_nets.png -colors 64 PNG8:runs/metal_eco_nets.png

else ifneq ($(FINAL),$(METAL_ECO_FINAL))

METAL_ECO_START := $(FINAL)/$(DESIGN).odb
METAL_ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD) FUNC_SDC=$(FUNC_SDC) FINAL=$(METAL_ECO_FINAL)

# RESYNTHESIS
# The patched RTL through the same synthesis at 833 ps, as the reference of
# equivalence only.
$(eval $(call stamp,metal_eco/synth,metal_eco/design.json $(METAL_ECO_RTL_FILES) $(CONSTRAINTS) $(FUNC_SDC) flow/settings.tcl $(TOOL_FILES)))
$(METAL_ECO_BUILD)/synth/$(DESIGN).v: private override RTL_FILES := $(METAL_ECO_RTL_FILES)
$(METAL_ECO_BUILD)/synth/$(DESIGN).v: $(BUILD)/metal_eco/synth.inputs
	$(call run-synthesis,$(METAL_ECO_BUILD)/synth,$(FUNC_SDC))

metal-eco-synth: $(METAL_ECO_BUILD)/synth/$(DESIGN).v

# LAYOUT ECO
# The edit on the routed database of Release 2.1, a route of the touched nets
# alone with every other wire held, the splice of that routing into the edited
# DEF, and then extraction and timing of every path that the fix touched.
METAL_ECO_SCRIPTS := metal_eco/metal_eco.tcl metal_eco/route.tcl metal_eco/splice_nets.py metal_eco/merge.tcl \
    metal_eco/final.tcl metal_eco/set_paths.tcl metal_eco/timing.tcl flow/final_timing.tcl
$(eval $(call stamp,metal_eco/layout,$(FINAL)/$(DESIGN).def $(METAL_ECO_SCRIPTS) $(LATE_INPUTS)))
$(METAL_ECO_FINAL)/$(DESIGN).def: private override BUILD := $(METAL_ECO_BUILD)
$(METAL_ECO_FINAL)/$(DESIGN).def: private FINAL := $(METAL_ECO_FINAL)
$(METAL_ECO_FINAL)/$(DESIGN).def: $(BUILD)/metal_eco/layout.inputs
	$(call run-late-layout,edit,metal_eco/metal_eco.tcl,METAL_ECO_START=$(METAL_ECO_START))
	$(call run-late-layout,route,metal_eco/route.tcl)
	python3 metal_eco/splice_nets.py --edited $(BUILD)/metal_eco_edit.def --routed $(BUILD)/metal_eco_routed.def \
	    --nets $(BUILD)/metal_eco.touched_nets.txt --out $(BUILD)/metal_eco_spliced.def
	$(call run-late-layout,merge,metal_eco/merge.tcl)
	$(call run-late-layout,final,metal_eco/final.tcl)
	$(call run-extraction,$(FINAL)/$(DESIGN).def,$(FINAL)/$(DESIGN).spef)
	$(call run-late-layout,final_timing,metal_eco/timing.tcl)

metal-eco: $(METAL_ECO_FINAL)/$(DESIGN).def

metal-eco-views: $(METAL_ECO_FINAL)/$(DESIGN).def $(METAL_ECO_BUILD)/synth/$(DESIGN).v
	$(METAL_ECO_MAKE) gds views

# The hand-off views read back against the routed design. Not part of the
# checks above, since the rising-hsel arcs of the views are known to differ.
metal-eco-read-back:
	$(METAL_ECO_MAKE) HANDOFF_DIR=$(METAL_ECO_BUILD)/handoff read-back

# EQUIVALENCE
# The routed netlist against the patched RTL, with the resynthesis's hints.
metal-eco-equivalence: private override RTL_FILES := $(METAL_ECO_RTL_FILES)
metal-eco-equivalence: private SYNTH_DIR := $(METAL_ECO_BUILD)/synth
metal-eco-equivalence: $(METAL_ECO_FINAL)/$(DESIGN).def $(METAL_ECO_BUILD)/synth/$(DESIGN).v
	$(call run-equivalence,$(METAL_ECO_BUILD)/equivalence,$(METAL_ECO_FINAL)/$(DESIGN).v)

# The hold report and the own checks read the earlier stages from the spare
# layout's folder.
metal-eco-own-checks:
	@status=0; \
	for check in clock-report own-checks hold-report scan-sim; do \
	    $(METAL_ECO_MAKE) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory RTL_FILES="$(METAL_ECO_RTL_FILES)" XPROP_DIR=$(METAL_ECO_BUILD)/xprop xprop-sim || status=1; \
	$(MAKE) --no-print-directory metal-eco-equivalence || status=1; \
	exit $$status

endif
