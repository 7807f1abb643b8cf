# Release testbench runs on broken copies of the RTL

RELEASE_BENCH_DIR := $(PRODUCT_DIR)/bench_rel
RELEASE_BENCH_CASES := tests/cases
# Each folder of broken copies and the test that must refuse them, for each product's bench
ifdef KIT_DIR
RELEASE_BENCH_BAD := mutant17_bad:regs
else
RELEASE_BENCH_BAD := select_source_bad:select_source retune_merged_bad:retune_merged
endif

.PHONY: release-bench-bad

# The runs of design.json that take the tests must pass on an unbroken copy. Each broken copy must then
# build and fail those runs with a failure of its own test, since a test that follows a host run reports
# under its own name. Each copy is a target of its own, so that make -j builds and runs them side by side
RELEASE_BENCH_TESTS := $(foreach entry,$(RELEASE_BENCH_BAD),$(lastword $(subst :, ,$(entry))))
RELEASE_BENCH_COPIES := $(foreach entry,$(RELEASE_BENCH_BAD),$(patsubst $(RELEASE_BENCH_CASES)/%.patch,%,\
	$(wildcard $(RELEASE_BENCH_CASES)/$(firstword $(subst :, ,$(entry)))/*.patch)))
release_bench_test = $(lastword $(subst :, ,$(filter $(1):%,$(RELEASE_BENCH_BAD))))

release-bench-bad: $(RELEASE_BENCH_DIR)/bad/unbroken.result $(addprefix $(RELEASE_BENCH_DIR)/bad/,$(addsuffix .result,$(RELEASE_BENCH_COPIES)))
	@status=0; test -n "$(RELEASE_BENCH_COPIES)" || { echo "release-bench: no broken copies found"; exit 1; }; \
	for result in $^; do cat $$result; grep -q "^release-bench: .*\(passed the runs\|refused\)" $$result || status=1; done; \
	for entry in $(RELEASE_BENCH_BAD); do ls $(RELEASE_BENCH_CASES)/$${entry%%:*}/*.patch > /dev/null 2>&1 \
		|| { echo "release-bench: no broken copies in $(RELEASE_BENCH_CASES)/$${entry%%:*}"; status=1; }; done; \
	exit $$status

# Always rebuilt: a result stands for one run of the bench on the copy
$(RELEASE_BENCH_DIR)/bad/unbroken.result: FORCE
	@dir=$(RELEASE_BENCH_DIR)/bad/unbroken; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	echo "release-bench: unbroken copy"; \
	if $(call timed,broken copy: $(PRODUCT) unbroken) RUNS_OF="$(RELEASE_BENCH_TESTS)" RTL_DIR=$$dir/rtl BUILD_DIR=$$dir/bench DESIGN_JSON=$(DESIGN_JSON) tb/run.sh > $$dir/bench.log 2>&1; then \
		{ echo "release-bench: unbroken copy passed the runs that take $(RELEASE_BENCH_TESTS)"; grep "^test=" $$dir/bench.log; } > $@; \
	else { echo "release-bench: the unbroken copy failed"; tail -n 10 $$dir/bench.log; } > $@; fi

$(RELEASE_BENCH_DIR)/bad/%.result: FORCE
	@folder=$(patsubst %/,%,$(dir $*)); name=$(notdir $*); test=$(call release_bench_test,$(patsubst %/,%,$(dir $*))); \
	dir=$(RELEASE_BENCH_DIR)/bad/$*; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	echo "release-bench: broken copy $* against $$test"; \
	if ! patch -d $$dir -p1 --no-backup-if-mismatch -F0 -s < $(RELEASE_BENCH_CASES)/$*.patch; then \
		echo "release-bench: $$name does not apply" > $@; exit 0; fi; \
	$(call timed,broken copy: $(PRODUCT) $*) RUNS_OF=$$test RTL_DIR=$$dir/rtl BUILD_DIR=$$dir/bench DESIGN_JSON=$(DESIGN_JSON) tb/run.sh > $$dir/bench.log 2>&1; result=$$?; \
	failure=$$(cat $$dir/bench/*.log 2>/dev/null | grep -m 1 "^BENCH FAIL $$test "); \
	if [ ! -x $$dir/bench/obj/Vspc_tb ]; then \
		{ echo "release-bench: $$name did not build"; tail -n 10 $$dir/bench.log; } > $@; \
	elif [ $$result -eq 1 ] && [ -n "$$failure" ]; then \
		echo "release-bench: $$name refused: $$failure" > $@; \
	else { echo "release-bench: $$name passed $$test (exit $$result)"; tail -n 3 $$dir/bench.log; } > $@; fi

# The three-lane prehop run, which the sign-off's cap of twelve runs leaves out of the derivative's bench
.PHONY: bench-prehop
bench-prehop:
	@test -n "$(KIT_DIR)" || { echo "bench-prehop: run it with PRODUCT=pauridia_spc3"; exit 1; }
	DESIGN_JSON=$(DESIGN_JSON) BUILD_DIR=$(PRODUCT_DIR)/bench_prehop tb/run.sh +test=prehop > $(PRODUCT_DIR)/bench_prehop.log 2>&1 \
		|| { tail -n 20 $(PRODUCT_DIR)/bench_prehop.log; exit 1; }
	@grep -h "^BENCH PASS" $(PRODUCT_DIR)/bench_prehop/*.log || { echo "bench-prehop: no BENCH PASS"; exit 1; }
