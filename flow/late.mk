# LATE STAGES
# Clock tree, routing, ECO and the hand-off views, after detailed placement.
SHIFT_SDC := constraints/cft_shift.sdc
FINAL := $(BUILD)/final
PYTHON_EXE ?= python3
PLATFORM_DIR := $(shell tclsh scripts/layout_files.tcl platform)
MACRO_MODELS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v
LATE_SETTINGS ?=
LATE_INPUTS := $(FLOW_COMMON) flow/scenes.tcl flow/extract.tcl $(CONSTRAINTS) tools/late.mk $(LATE_SETTINGS)

include tools/late.mk

.PHONY: cts groute route eco final gds views clock-report own-checks hold-report scan-sim xprop-sim picture-routed \
    own-script-tests clock-report-bad clock-report-miss own-checks-bad scan-sim-bad scan-sim-unscanned-bad xprop-sim-bad signoff

$(eval $(call stamp,cts,$(BUILD)/dplace.odb flow/cts.tcl $(LATE_INPUTS)))
$(eval $(call stamp,route,$(BUILD)/cts.odb flow/route.tcl $(LATE_INPUTS)))
$(eval $(call stamp,eco,$(BUILD)/route.odb flow/eco.tcl $(LATE_INPUTS)))
$(eval $(call stamp,final,$(BUILD)/eco.odb flow/final.tcl flow/final_timing.tcl $(LATE_INPUTS)))

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call run-late-layout,cts,flow/cts.tcl)
$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(call run-late-layout,route,flow/route.tcl)
	$(call run-extraction,$(BUILD)/route.def,$(BUILD)/route.spef)
$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(call run-late-layout,eco,flow/eco.tcl)
$(FINAL)/$(DESIGN).def: $(BUILD)/final.inputs
	$(call run-late-layout,final,flow/final.tcl)
	$(call run-extraction,$(FINAL)/$(DESIGN).def,$(FINAL)/$(DESIGN).spef)
	$(call run-late-layout,final_timing,flow/final_timing.tcl)

# PARASITICS
# Extracted from the DEF by OpenROAD, as sign-off extracts them (flow/extract.tcl).
define run-extraction
	EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) openroad -exit -no_splash -threads $(LATE_THREADS) \
	    -log $(basename $(2)).extract.log flow/extract.tcl > /dev/null 2>&1 \
	    || { tail -20 $(basename $(2)).extract.log; exit 1; }
endef

# The global route alone, to judge congestion and slack before the detailed route.
groute: $(BUILD)/cts.odb
	$(call run-late-layout,global_route,flow/route.tcl,FLOW_STOP_AFTER_GLOBAL=1)

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(FINAL)/$(DESIGN).def

# GDS
$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(shell tclsh scripts/layout_files.tcl lefs),--lef $(lef)) \
	    $(foreach gds,$(shell tclsh scripts/layout_files.tcl gds),--gds $(gds)) \
	    --allow-empty 'fakeram.*' --top $(DESIGN) --out $@ > $(FINAL)/gds.log 2>&1 \
	    || { tail -5 $(FINAL)/gds.log; exit 1; }

gds: $(FINAL)/$(DESIGN).gds

# TIMING VIEWS
# Each corner's Liberty is written from constraints without set_driving_cell.
VIEW_CORNERS := SS TT FF
VIEW_SDC := $(FINAL)/views/$(DESIGN)_func.sdc

$(FINAL)/views/cft_common.tcl: constraints/cft_common.tcl
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
$(VIEW_SDC): $(FUNC_SDC) $(FINAL)/views/cft_common.tcl
	sed 's|constraints/cft_common.tcl|$(FINAL)/views/cft_common.tcl|' $< > $@
	! grep -h set_driving_cell $@ $(FINAL)/views/cft_common.tcl

$(FINAL)/$(DESIGN)_%.lib: $(FINAL)/$(DESIGN).def $(VIEW_SDC) flow/views.tcl
	$(call run-view,$*)

views: $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN)_$(corner).lib) $(FINAL)/$(DESIGN).gds

# OWN SIGN-OFF SCRIPTS
# The clock report runs in func at every corner, and in shift at FF for its
# hold part. A run counts only if its report ends in CLOCK PASS.
CLOCK_REPORTS := $(foreach run,SS TT FF FF_shift,$(FINAL)/clock_$(run).rpt)
clock-report: $(FINAL)/$(DESIGN).def
	@rm -f $(CLOCK_REPORTS)
	@status=0; \
	$(call run-clock-report,SS,$(FINAL)/clock_SS.rpt) || status=1; \
	$(call run-clock-report,TT,$(FINAL)/clock_TT.rpt) || status=1; \
	$(call run-clock-report,FF,$(FINAL)/clock_FF.rpt) || status=1; \
	$(call run-clock-report,FF,$(FINAL)/clock_FF_shift.rpt,,shift) || status=1; \
	for report in $(CLOCK_REPORTS); do \
	    cat $$report && tail -1 $$report | grep -q "^CLOCK PASS" || status=1; \
	done; exit $$status

own-checks: $(FINAL)/$(DESIGN).def
	@status=0; \
	$(call run-own-checks,floorplan,$(BUILD)/floorplan.def,$(FINAL)/own_floorplan.rpt) || status=1; \
	$(call run-own-checks,final,$(FINAL)/$(DESIGN).def,$(FINAL)/own_final.rpt) || status=1; \
	cat $(FINAL)/own_floorplan.rpt $(FINAL)/own_final.rpt; exit $$status

# Hold buffers by path class, at each stage that adds them
hold-report: $(FINAL)/$(DESIGN).def
	@for stage in $(BUILD)/cts $(BUILD)/global_route $(FINAL)/$(DESIGN); do \
	    HOLD_DEF=$$stage.def HOLD_REPORT=$$stage.hold.rpt openroad -exit -no_splash \
	        -log $$stage.hold.log scripts/hold_buffers.tcl > /dev/null 2>&1 \
	        || { tail -5 $$stage.hold.log; exit 1; }; \
	    cat $$stage.hold.rpt; \
	done

SCAN_DIR := $(FINAL)/scan_sim
scan-sim: $(FINAL)/$(DESIGN).def
	$(PYTHON_EXE) scripts/scan_sim.py --netlist $(FINAL)/$(DESIGN).v --top $(DESIGN) \
	    --stdcell $(PLATFORM_DIR)/verilog/stdcell --out $(SCAN_DIR)
	$(call run-sim,$(DESIGN)_scan_tb,$(SCAN_DIR)/sim.log,$(SCAN_DIR)/scan_tb.sv $(SCAN_DIR)/cells.v \
	    $(FINAL)/$(DESIGN).v $(MACRO_MODELS)) || { grep -h "SCAN\|rror" $(SCAN_DIR)/sim.log | tail -20; exit 1; }
	@grep -h "^SCAN" $(SCAN_DIR)/sim.log

XPROP_DIR := $(BUILD)/xprop
xprop-sim: $(RTL_FILES) scripts/xprop_sim.sv
	$(PYTHON_EXE) scripts/cell_models.py --stdcell $(PLATFORM_DIR)/verilog/stdcell --out $(XPROP_DIR)/cells.v
	$(call run-sim,$(DESIGN)_xprop_tb,$(XPROP_DIR)/sim.log,$(RTL_FILES) $(XPROP_DIR)/cells.v \
	    $(MACRO_MODELS) scripts/xprop_sim.sv) || { grep -h "XPROP\|rror" $(XPROP_DIR)/sim.log | tail -20; exit 1; }
	@grep -h "^XPROP" $(XPROP_DIR)/sim.log

# Each own script must fail on its case in tests/cases.
own-script-tests: clock-report-bad clock-report-miss own-checks-bad scan-sim-bad scan-sim-unscanned-bad xprop-sim-bad \
    read-back-bad

clock-report-bad: $(FINAL)/$(DESIGN).def
	@if $(call run-clock-report,SS,$(FINAL)/clock_bad.rpt,CLOCK_LIMITS=tests/cases/clock_window_late.tcl); then \
	    echo "the clock report passed a window that no flop meets"; exit 1; fi
	@grep -h "^MISS" $(FINAL)/clock_bad.rpt

# Clock pins cut off the tree, a line of the arrival report in a new form, and
# hold paths that no class takes must each give their own MISS.
clock-report-miss: $(FINAL)/$(DESIGN).def
	@if $(call run-clock-report,SS,$(FINAL)/clock_unclocked.rpt,CLOCK_CASE=tests/cases/clock_pins_unclocked.tcl); then \
	    echo "the clock report passed clock pins cut off the tree"; exit 1; fi
	@if $(call run-clock-report,FF,$(FINAL)/clock_unclassed.rpt,CLOCK_CASE=tests/cases/clock_hold_unclassed.tcl); then \
	    echo "the clock report passed hold paths that no class takes"; exit 1; fi
	@cd $(FINAL) && \
	grep "^MISS 1 flop clock pins .*u_passthru.west_q\[7\]" clock_unclocked.rpt && \
	grep "^MISS 1 SRAM clock pins .*u_session.u_ram_s00.u_macro/clk" clock_unclocked.rpt && \
	grep "^MISS 17 SRAM clock pins found, not 18" clock_unclocked.rpt && \
	grep "^MISS 1 lines of the arrival report that do not parse" clock_unclocked.rpt && \
	grep "^MISS 1 payload_in flops without a clk arrival" clock_unclocked.rpt && \
	grep "^MISS hold paths .* cut off at 1000 endpoints" clock_unclassed.rpt && \
	grep "^MISS 1 hold endpoints whose worst path lies in no class: u_passthru.east_q\[3\]" clock_unclassed.rpt && \
	grep "^MISS .* path classes without an endpoint: .*payload_stage" clock_unclassed.rpt

own-checks-bad:
	@mkdir -p $(BUILD)
	@if $(call run-own-checks,final,tests/cases/own_checks_slvt.def,$(BUILD)/own_bad.rpt); then \
	    echo "the own checks passed a layout of SLVT cells and hold buffers"; exit 1; fi
	@grep -h "^FAIL" $(BUILD)/own_bad.rpt

scan-sim-bad:
	@$(PYTHON_EXE) scripts/scan_sim.py --netlist tests/cases/scan_chain_broken.v --top $(DESIGN) \
	    --stdcell $(PLATFORM_DIR)/verilog/stdcell --out $(BUILD)/scan_bad > /dev/null
	@if $(call run-sim,$(DESIGN)_scan_tb,$(BUILD)/scan_bad/sim.log,$(BUILD)/scan_bad/scan_tb.sv \
	    $(BUILD)/scan_bad/cells.v tests/cases/scan_chain_broken.v); then \
	    echo "the scan simulation passed a broken chain"; exit 1; fi
	@grep -h "failed" $(BUILD)/scan_bad/sim.log

# A plain flop that no chain takes, without a known reason, must stop the run.
scan-sim-unscanned-bad:
	@if $(PYTHON_EXE) scripts/scan_sim.py --netlist tests/cases/scan_flop_unscanned.v --top $(DESIGN) \
	    --stdcell $(PLATFORM_DIR)/verilog/stdcell --out $(BUILD)/scan_unscanned > $(BUILD)/scan_unscanned.log 2>&1; then \
	    echo "the scan simulation passed a flop that no chain takes"; exit 1; fi
	@grep -h "no reason known" $(BUILD)/scan_unscanned.log

xprop-sim-bad:
	@mkdir -p $(BUILD)/xprop_bad
	@if $(call run-sim,$(DESIGN)_xprop_tb,$(BUILD)/xprop_bad/sim.log,tests/cases/xprop_unreset.v scripts/xprop_sim.sv); then \
	    echo "the four-state simulation passed an output that no reset sets"; exit 1; fi
	@grep -h "^XPROP" $(BUILD)/xprop_bad/sim.log

# SIGN-OFF
# Everything again from a clean build, then the sign-off command and the
# project's own scripts, on the released layout, on its ECO, on the 1.2 GHz
# grade, on the grade with spare cells, on its metal-only ECO and on the
# compact derivative, then the floorplan pictures and the power breakdown of
# the two layouts that the chip may take. Every step runs, and any failure
# fails the target.
signoff:
	$(MAKE) clean grade-clean spare-clean compact-clean
	$(MAKE) gds views
	@status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	for check in clock-report own-checks hold-report scan-sim xprop-sim; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory eco1-views || exit 1; \
	signoff run signoff/$(DESIGN)_eco1.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(MAKE) --no-print-directory grade-views || exit 1; \
	signoff run signoff/cft_1200.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory spare-views || exit 1; \
	signoff run signoff/cft_1200_spare.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spare-checks || status=1; \
	$(MAKE) --no-print-directory spare-collide-seeds || status=1; \
	$(MAKE) --no-print-directory metal-eco-views || exit 1; \
	signoff run signoff/$(METAL_ECO).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory metal-eco-checks || status=1; \
	$(MAKE) --no-print-directory compact-views || exit 1; \
	signoff run signoff/$(COMPACT).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(MAKE) --no-print-directory floorplan-pictures || status=1; \
	$(MAKE) --no-print-directory power-breakdown || status=1; \
	exit $$status

# PICTURES OF THE ROUTED DESIGN
# The plan (doc/layout.png) shows macros, cells, pins and the clock tree; the
# routed view (runs/layout_routed.png) adds the signal wiring.
picture-routed: $(FINAL)/$(DESIGN).def
	PICTURE_VIEW=plan PICTURE_DEF=$(FINAL)/$(DESIGN).def PICTURE_PNG=$(FINAL)/layout.png PICTURE_WIDTH=600 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FINAL)/picture.log 2>&1
	magick $(FINAL)/layout.png.pins.png $(FINAL)/layout.png.clock.png -compose lighten -composite doc/layout.png
	PICTURE_VIEW=routed PICTURE_DEF=$(FINAL)/$(DESIGN).def PICTURE_PNG=runs/layout_routed.png PICTURE_WIDTH=600 \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FINAL)/picture_routed.log 2>&1
