# TOOLS OF THE SPARE AND PAIR CHECKS

# SPARE CHECK ON A DATABASE
# Only the layout tool reads a database. $(1) environment of the check
# (SPARE_DB, SPARE_REPORT and SPARE_USED), $(2) log. One line, so that it
# can stand in a shell condition.
define run-spare-check-db
$(1) SPARE_PLAN=$(SPARE_PLAN) $(LAYPNR) -exit -no_splash -threads 1 scripts/spare_check.tcl > $(2) 2>&1
endef

# BAD DATABASE FOR THE SPARE CHECK
# $(1) case script, $(2) database it starts from, $(3) database it writes,
# with its log beside it. One line, as above.
define run-spare-case
SPARE_CASE_DB=$(2) SPARE_CASE_OUT=$(3) $(LAYPNR) -exit -no_splash -threads 1 -log $(basename $(3)).make.log $(1) > /dev/null 2>&1 || { tail -20 $(basename $(3)).make.log; exit 1; }
endef

# BACKEND PAIR PATHS
# $(1) database, $(2) report, with its log beside it, $(3) environment of the
# script (settings, build folder, constraints, whether clocks are built)
define run-pair-paths
	$(3) PAIR_DB=$(1) PAIR_REPORT=$(2) \
	$(LAYPNR) -exit -no_splash -threads 4 -log $(basename $(2)).log scripts/pair_paths.tcl \
	    > /dev/null 2>&1 || { tail -5 $(basename $(2)).log; exit 1; }
	@cat $(2)
endef
