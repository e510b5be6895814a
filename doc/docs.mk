# DOCUMENT CHECK
.PHONY: docs-check docs-check-bad

docs-check:
	python3 scripts/check_docs.py

# A table with text in its column margin must stop the check.
docs-check-bad:
	@output=$$(python3 scripts/check_docs.py tests/cases/doc_bad_table.rst 2>&1); status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "the document check did not fail on a malformed table"; exit 1; fi; \
	echo "$$output" | grep -q "doc_bad_table.rst:[0-9]*: (ERROR/3) Malformed table"

# FLOORPLAN PICTURES
# The two layouts that the chip may take, drawn from their final DEF with the
# macros named, the cells as a light fill and the port groups on their edges
FLOORPLAN_PICTURE = python3 scripts/floorplan_picture.py \
    $(foreach lef,$(shell tclsh scripts/layout_files.tcl lefs),--lef $(lef))

.PHONY: floorplan-pictures
floorplan-pictures: $(SPARE_FINAL)/$(DESIGN).def $(COMPACT_FINAL)/$(DESIGN).def scripts/floorplan_picture.py
	$(FLOORPLAN_PICTURE) --def $(SPARE_FINAL)/$(DESIGN).def --out $(SPARE_FINAL)/floorplan.mvg \
	    --title "Release 2.1/2.2 (cft_1200_spare), Release 1.0 slot"
	magick mvg:$(SPARE_FINAL)/floorplan.mvg -strip -colors 64 PNG8:doc/floorplan_cft_1200_spare.png
	$(FLOORPLAN_PICTURE) --def $(COMPACT_FINAL)/$(DESIGN).def --out $(COMPACT_FINAL)/floorplan.mvg \
	    --title "Release 3.1 (cft_1200_compact), compact slot"
	magick mvg:$(COMPACT_FINAL)/floorplan.mvg -strip -colors 64 PNG8:doc/floorplan_cft_1200_compact.png

# POWER BREAKDOWN
# Sign-off's power of the same two layouts by group, kind, unit and cell kind,
# from the reports of their sign-off runs
POWER_TABLES ?= runs/power_tables.rst

.PHONY: power-breakdown
power-breakdown: scripts/power_breakdown.py
	python3 scripts/power_breakdown.py \
	    --run "Release 2.1 (cft_1200_spare)=build/signoff/$(SPARE)" --def $(SPARE_FINAL)/$(DESIGN).def \
	    --config signoff/$(SPARE).toml \
	    --run "Release 3.1 (cft_1200_compact)=build/signoff/$(COMPACT)" --def $(COMPACT_FINAL)/$(DESIGN).def \
	    --config signoff/$(COMPACT).toml \
	    $(foreach lef,$(shell tclsh scripts/layout_files.tcl lefs),--lef $(lef)) --out $(POWER_TABLES)
