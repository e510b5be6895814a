# HAND-OFF VIEWS READ BACK
# These targets read the views that make gds views left in FINAL. They name no
# built file as a prerequisite, so that nothing here can start the layout stages
# again; the script fails on any view that is missing.
HANDOFF_DIR ?= $(BUILD)/handoff
READ_BACK := $(PYTHON_EXE) scripts/read_back_views.py
BAD_DIR := $(HANDOFF_DIR)/bad

.PHONY: read-back pin-table read-back-bad read-back-bad-lef read-back-bad-liberty

read-back:
	$(READ_BACK) --final $(FINAL) --func-sdc $(FUNC_SDC) --out $(HANDOFF_DIR)/read_back

# The pin, supply and scan tables of the integration notes, from the DEF.
pin-table:
	@mkdir -p $(HANDOFF_DIR)
	@$(READ_BACK) --final $(FINAL) --parts layout --out $(HANDOFF_DIR)/tables > $(HANDOFF_DIR)/tables.log; \
	    status=$$?; cat $(HANDOFF_DIR)/tables/tables.rst || status=1; exit $$status

read-back-bad: read-back-bad-lef read-back-bad-liberty

# An abstract with one pin moved and one dropped, and a folder without views,
# must each stop the read-back.
read-back-bad-lef:
	@mkdir -p $(BAD_DIR)
	sed -f tests/cases/read_back_lef_pins.sed $(FINAL)/$(DESIGN).lef > $(BAD_DIR)/$(DESIGN).lef
	@if $(READ_BACK) --final $(FINAL) --parts layout --lef $(BAD_DIR)/$(DESIGN).lef --out $(BAD_DIR)/lef > /dev/null; then \
	    echo "the read-back passed an abstract with a pin moved and a pin dropped"; exit 1; fi
	@grep -h "^FAIL pin hdr_valid:" $(BAD_DIR)/lef/read_back.rpt
	@grep -h "^FAIL pin vrd_valid:" $(BAD_DIR)/lef/read_back.rpt
	@if $(READ_BACK) --final $(BAD_DIR)/none --out $(BAD_DIR)/none > /dev/null; then \
	    echo "the read-back passed without any view"; exit 1; fi
	@grep -h -m 2 "^FAIL file:" $(BAD_DIR)/none/read_back.rpt

# A slow view whose AHB ready output has turned into an input.
read-back-bad-liberty:
	@mkdir -p $(BAD_DIR)
	sed -f tests/cases/read_back_liberty_direction.sed $(FINAL)/$(DESIGN)_SS.lib > $(BAD_DIR)/$(DESIGN)_SS.lib
	@if $(READ_BACK) --final $(FINAL) --parts timing --corners SS --liberty $(BAD_DIR)/$(DESIGN)_SS.lib \
	    --out $(BAD_DIR)/liberty > /dev/null; then \
	    echo "the read-back passed a view with an output turned into an input"; exit 1; fi
	@grep -h "^FAIL port SS hreadyout:" $(BAD_DIR)/liberty/read_back.rpt
