# STATIC IR DROP ON A PLACED DATABASE
IR_THREADS ?= 4

# $(1) placed database, $(2) report, $(3) M9 strap pitch per net in um, $(4) M9
# strap spacing in um. Without $(3) the database's own grid is analyzed, and
# without $(4) the spacing is half the pitch less the strap width. The
# constraints are FUNC_SDC, and the status is the script's.
define run-placed-ir
	@mkdir -p $(dir $(2)) && rm -f $(2)
	IR_DB=$(1) IR_REPORT=$(2) IR_SDC=$(FUNC_SDC) IR_M9_PITCH=$(3) IR_M9_SPACING=$(4) \
	$(LAYPNR) -exit -no_splash -threads $(IR_THREADS) -log $(basename $(2)).log scripts/placed_ir.tcl \
	    > /dev/null 2>&1 || { tail -20 $(basename $(2)).log; exit 1; }
	@grep "^IR " $(2)
endef
