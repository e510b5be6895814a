# RELEASE 2.1 BENCH
.PHONY: spare-bench-bad spare-collide-seeds

# ACCESS TIME RIGHT AFTER A CORE ACCESS, ON FAULTY RTL
# The faulty bridge raises a request that waited for the acknowledge to fall one
# cycle late, so only a transfer right after a core access takes longer.
SPARE_BENCH_BAD := build/spare_bench_bad
SPARE_BENCH_BAD_OUT := build/signoff/spare_bench_bad
SPARE_BENCH_BAD_CASE := tests/cases/bridge_late_release.patch
SPARE_BENCH_BAD_RUN := +test=ahb +seed=6

spare-bench-bad: $(SPARE_PATCHES) $(SPARE_BENCH_BAD_CASE) $(RTL_FILES) $(BENCH_SOURCES)
	rm -rf $(SPARE_BENCH_BAD)
	mkdir -p $(SPARE_BENCH_BAD)/src
	cp -r rtl model tb $(SPARE_BENCH_BAD)/src/
	for patch in $(SPARE_PATCHES) $(SPARE_BENCH_BAD_CASE); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(SPARE_BENCH_BAD)/src < $$patch || exit 1; \
	done
	python3 -c 'import json; \
	    text = open("spare/design.json").read().replace("$(SPARE_SRC)/", "$(SPARE_BENCH_BAD)/src/"); \
	    design = json.loads(text); \
	    design["bench"]["plusargs"] = ["$(SPARE_BENCH_BAD_RUN)"]; \
	    json.dump(design, open("$(SPARE_BENCH_BAD)/design.json", "w"), indent=2)'
	sed 's#^design = .*#design = "$(SPARE_BENCH_BAD)/design.json"#' signoff/$(SPARE).toml > $(SPARE_BENCH_BAD)/$(SPARE).toml
	signoff run $(SPARE_BENCH_BAD)/$(SPARE).toml --only bench --out $(SPARE_BENCH_BAD_OUT) \
	    > $(SPARE_BENCH_BAD)/signoff.log 2>&1 || test $$? -eq 1
	@grep -h -e '^MISMATCH' -e '^BENCH' $(SPARE_BENCH_BAD_OUT)/bench/run.*.log || true
	@grep -q -h 'access to [0-9a-f]* took [0-9]* hclk cycles at clk 0\.833 ns right after a core access, not' \
	    $(SPARE_BENCH_BAD_OUT)/bench/run.*.log \
	    || { echo "the bench did not fail with the check right after a core access at 833 ps"; exit 1; }

# COLLIDE AT EVERY SEED
# One signoff run for each period builds the bench and judges seed 1. The other
# seeds repeat the command line of that run with their own seed, so the bench is
# built twice and not 120 times. SPARE_SEEDS_DESIGN=grade/design.json runs the
# same seeds on the bench of Release 2.0.
SPARE_SEEDS_DESIGN ?= spare/design.json
SPARE_SEEDS_NAME := $(firstword $(subst /, ,$(SPARE_SEEDS_DESIGN)))
SPARE_SEEDS := build/spare_bench_seeds/$(SPARE_SEEDS_NAME)
SPARE_SEEDS_OUT := build/signoff/spare_collide_$(SPARE_SEEDS_NAME)
SPARE_SEEDS_LAST := 60
SPARE_SEEDS_JOBS := 8
SPARE_SEEDS_PERIODS := 833 943

spare-collide-seeds: $(if $(filter grade,$(SPARE_SEEDS_NAME)),grade-source,spare-source)
	rm -rf $(SPARE_SEEDS)
	mkdir -p $(SPARE_SEEDS)

# Design copies at both periods
	python3 -c 'import json; \
	    design = json.load(open("$(SPARE_SEEDS_DESIGN)")); \
	    design["bench"]["plusargs"] = ["+test=collide +seed=1"]; \
	    clock = [entry for entry in design["clocks"] if entry["port"] == "clk"][0]; \
	    json.dump(design, open("$(SPARE_SEEDS)/design_833.json", "w"), indent=2); \
	    clock["period_ns"] = 0.943; \
	    json.dump(design, open("$(SPARE_SEEDS)/design_943.json", "w"), indent=2)'
	for period in $(SPARE_SEEDS_PERIODS); do \
	    sed "s#^design = .*#design = \"$(SPARE_SEEDS)/design_$$period.json\"#" signoff/$(SPARE).toml \
	        > $(SPARE_SEEDS)/$(SPARE)_$$period.toml; \
	done

# Bench builds, side by side
	pids=""; \
	for period in $(SPARE_SEEDS_PERIODS); do \
	    signoff run $(SPARE_SEEDS)/$(SPARE)_$$period.toml --only bench --out $(SPARE_SEEDS_OUT)_$$period \
	        > $(SPARE_SEEDS)/signoff_$$period.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for period in $(SPARE_SEEDS_PERIODS); do \
	    test -f $(SPARE_SEEDS_OUT)_$$period/bench/run.test=collide,seed=1.log.cmd \
	        || { tail -5 $(SPARE_SEEDS)/signoff_$$period.log; echo "no bench was built at $$period ps"; exit 1; }; \
	done

# Every seed at both periods
	for period in $(SPARE_SEEDS_PERIODS); do \
	    seq 1 $(SPARE_SEEDS_LAST) | sed "s/^/$$period /"; \
	done | xargs -P $(SPARE_SEEDS_JOBS) -n 2 sh -c ' \
	    log=$(SPARE_SEEDS)/collide_$$0_$$1.log; \
	    sed "s/ +seed=1 / +seed=$$1 /" $(SPARE_SEEDS_OUT)_$$0/bench/run.test=collide,seed=1.log.cmd \
	        | timeout 300 sh > $$log 2>&1; \
	    echo "exit $$?" >> $$log'

# A run that crashed, timed out or left no log counts as a miss.
	@status=0; \
	for period in $(SPARE_SEEDS_PERIODS); do \
	    missed=""; \
	    for seed in $$(seq 1 $(SPARE_SEEDS_LAST)); do \
	        log=$(SPARE_SEEDS)/collide_$${period}_$$seed.log; \
	        if grep -q -x 'BENCH PASS' $$log && grep -q -x 'exit 0' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	            continue; \
	        fi; \
	        missed="$$missed $$seed"; \
	        grep -h -m 2 -e '^MISMATCH' -e '^BENCH FAIL' $$log | sed "s/^/$$period ps seed $$seed: /"; \
	    done; \
	    if [ -n "$$missed" ]; then \
	        echo "test=collide at $$period ps failed at seeds$$missed"; \
	        status=1; \
	    else \
	        echo "test=collide at $$period ps passed at seeds 1 to $(SPARE_SEEDS_LAST)"; \
	    fi; \
	done; \
	exit $$status
