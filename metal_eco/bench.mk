# RELEASE 2.2 BENCH
.PHONY: metal-eco-bench-bad

# HASHED NO_BACKEND ON THE RELEASE 2.1 RTL
# The bench and model of Release 2.2 without its RTL patch. That RTL still
# clears bits 44:36 of every NO_BACKEND verdict, so the rule that replaced the
# Release 1.1 field rule must stop the run on a hashed one.
METAL_ECO_BENCH_BAD := build/metal_eco_bench_bad
METAL_ECO_BENCH_BAD_OUT := build/signoff/metal_eco_bench_bad
METAL_ECO_BENCH_BAD_PATCHES := $(filter-out metal_eco/rtl.patch,$(METAL_ECO_PATCHES))
METAL_ECO_BENCH_BAD_RUN := +test=no_backend +seed=12

metal-eco-bench-bad: $(METAL_ECO_BENCH_BAD_PATCHES) $(RTL_FILES) $(BENCH_SOURCES)
	rm -rf $(METAL_ECO_BENCH_BAD)
	mkdir -p $(METAL_ECO_BENCH_BAD)/src
	cp -r rtl model tb $(METAL_ECO_BENCH_BAD)/src/
	for patch in $(METAL_ECO_BENCH_BAD_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(METAL_ECO_BENCH_BAD)/src < $$patch || exit 1; \
	done
	python3 -c 'import json; \
	    text = open("metal_eco/design.json").read().replace("$(METAL_ECO_SRC)/", "$(METAL_ECO_BENCH_BAD)/src/"); \
	    design = json.loads(text); \
	    design["bench"]["plusargs"] = ["$(METAL_ECO_BENCH_BAD_RUN)"]; \
	    json.dump(design, open("$(METAL_ECO_BENCH_BAD)/design.json", "w"), indent=2)'
	sed 's#^design = .*#design = "$(METAL_ECO_BENCH_BAD)/design.json"#' signoff/$(METAL_ECO).toml \
	    > $(METAL_ECO_BENCH_BAD)/$(METAL_ECO).toml
	signoff run $(METAL_ECO_BENCH_BAD)/$(METAL_ECO).toml --only bench --out $(METAL_ECO_BENCH_BAD_OUT) \
	    > $(METAL_ECO_BENCH_BAD)/signoff.log 2>&1 || test $$? -eq 1
	@grep -h -e '^MISMATCH' -e '^BENCH' $(METAL_ECO_BENCH_BAD_OUT)/bench/run.*.log || true
	@grep -q -h 'NO_BACKEND verdict of the header accepted at cycle [0-9]* has 0 in bits 44:36, not its session set [0-9]*$$' \
	    $(METAL_ECO_BENCH_BAD_OUT)/bench/run.*.log \
	    || { echo "the bench did not fail with the bits 44:36 rule on the Release 2.1 RTL"; exit 1; }
