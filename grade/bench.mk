# ACCESS-TIME CHECK ON FAULTY RTL
# A run ends 60 core cycles after its first mismatch, and every run loads
# registers before the map, so the map check needs a fault of its own that
# slows map words alone.
GRADE_BENCH_BAD := build/cft_1200_bench_bad
GRADE_BENCH_BAD_OUT := build/signoff/grade_bench_bad
GRADE_BENCH_BAD_CASES := tests/cases/bridge_slow_ack.patch tests/cases/map_done_late.patch
GRADE_BENCH_BAD_RUN := +test=ahb +seed=6

.PHONY: grade-bench-bad

# $(1) case name, $(2) start of the expected message
define grade-bench-bad-case
	rm -rf $(GRADE_BENCH_BAD)/$(1)
	mkdir -p $(GRADE_BENCH_BAD)/$(1)/src
	cp -r rtl model tb $(GRADE_BENCH_BAD)/$(1)/src/
	for patch in $(GRADE_PATCHES) tests/cases/$(1).patch; do \
	    patch -p1 -s --no-backup-if-mismatch -d $(GRADE_BENCH_BAD)/$(1)/src < $$patch || exit 1; \
	done
	python3 -c 'import json; \
	    text = open("grade/design.json").read().replace("$(GRADE_SRC)/", "$(GRADE_BENCH_BAD)/$(1)/src/"); \
	    design = json.loads(text); \
	    design["bench"]["plusargs"] = ["$(GRADE_BENCH_BAD_RUN)"]; \
	    json.dump(design, open("$(GRADE_BENCH_BAD)/$(1)/design.json", "w"), indent=2)'
	sed 's#^design = .*#design = "$(GRADE_BENCH_BAD)/$(1)/design.json"#' signoff/$(GRADE).toml \
	    > $(GRADE_BENCH_BAD)/$(1)/$(GRADE).toml
	signoff run $(GRADE_BENCH_BAD)/$(1)/$(GRADE).toml --only bench --out $(GRADE_BENCH_BAD_OUT)/$(1) \
	    > $(GRADE_BENCH_BAD)/$(1)/signoff.log 2>&1 || test $$? -eq 1
	@echo "$(1):"
	@grep -h -e '^MISMATCH' -e '^BENCH' $(GRADE_BENCH_BAD_OUT)/$(1)/bench/run.*.log || true
	@grep -q -h -e '$(2) to [0-9a-f]* took [0-9]* hclk cycles at clk 0\.833 ns, not' \
	    $(GRADE_BENCH_BAD_OUT)/$(1)/bench/run.*.log \
	    || { echo "$(1): the bench did not fail with the $(2) check at 833 ps"; exit 1; }
endef

grade-bench-bad: $(GRADE_PATCHES) $(GRADE_BENCH_BAD_CASES) $(RTL_FILES) $(BENCH_SOURCES)
	$(call grade-bench-bad-case,bridge_slow_ack,register access)
	$(call grade-bench-bad-case,map_done_late,map access)
