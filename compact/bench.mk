# RELEASE 3.1 BENCH
.PHONY: compact-bench-bad

# ALTERNATING BANKS ON THE RELEASE 3.0 RTL
# The bench of Release 3.1 without its RTL patch. That RTL reads at every second
# read edge, so a full-rate stream whose headers read the banks in turn leaves
# one bank unswept, and one of its two idle sessions must come back as a hit.
COMPACT_BENCH_BAD := build/compact_bench_bad
COMPACT_BENCH_BAD_OUT := build/signoff/compact_bench_bad
COMPACT_BENCH_BAD_PATCHES := $(filter-out compact/rtl.patch,$(COMPACT_PATCHES))
COMPACT_BENCH_BAD_RUN := +test=sweep_alternate +seed=13
COMPACT_DESIGN := compact/design.json
COMPACT_CONFIG := signoff/$(COMPACT).toml

compact-bench-bad: $(COMPACT_BENCH_BAD_PATCHES) $(RTL_FILES) $(BENCH_SOURCES)
	$(call run-bench-case,$(COMPACT_BENCH_BAD),$(COMPACT_BENCH_BAD_PATCHES),$(COMPACT_DESIGN),$(COMPACT_SRC),$(COMPACT_CONFIG),$(COMPACT_BENCH_BAD_RUN),$(COMPACT_BENCH_BAD_OUT))
	@grep -q -h 'header [AB] of session set [0-9]* gave .* idle ticks, not NEW$$' $(COMPACT_BENCH_BAD_OUT)/bench/run.*.log \
	    || { echo "the bench did not find an idle session back after 515 ticks on the Release 3.0 RTL"; exit 1; }
