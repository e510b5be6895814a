# A rule that runs a team tool by its own command line outside tools/. The
# tree may not name the tools, so the check writes a copy of this file for
# each tool, with the tool and its make variable filled in, and reads those.
SPARE_CHECK_ON_DB = SPARE_PLAN=$(SPARE_PLAN) $(@TOOL_VARIABLE@) -exit -no_splash -threads 1 scripts/spare_check.tcl

spare-check-on-db:
	SPARE_DB=$(SPARE_CHECK_DB) SPARE_REPORT=$(SPARE_CHECK_OUT).rpt $(SPARE_CHECK_ON_DB) > $(SPARE_CHECK_OUT).log 2>&1

# Run with @Tool@, whose log says @TOOL@.
