# TOOLS OF THE GRADE'S OWN STEPS

# $(1) corner, $(2) DEF, $(3) SPEF, $(4) SDC, $(5) report
define run-path-report
	PATHS_CORNER=$(1) PATHS_DEF=$(2) PATHS_SPEF=$(3) PATHS_SDC=$(4) PATHS_REPORT=$(5) \
	$(LAYPNR) -exit -no_splash -threads $(LATE_THREADS) -log $(basename $(5)).log scripts/worst_paths.tcl > /dev/null 2>&1 \
	    || { tail -20 $(basename $(5)).log; exit 1; }
endef
