# Benches of table writes and APB transfers through rst_dsp_n and of the phase loop, with their broken copies

FAULT_DIR := $(PRODUCT_DIR)/faults
FAULT_BENCH_DEFINES := $(if $(KIT_DIR),-DSPC_THREE_LANES)
FAULT_CASES := tests/cases/fault_bad
FAULT_COPIES := $(basename $(notdir $(wildcard $(FAULT_CASES)/*.patch)))

.PHONY: fault-benches fault-benches-bad reset-benches pll-cases

fault-benches: reset-benches pll-cases

reset-benches:
	BENCH_DEFINES="$(FAULT_BENCH_DEFINES)" tests/run_reset_benches.sh $(FAULT_DIR)/reset

pll-cases:
	DESIGN_JSON=$(DESIGN_JSON) tests/run_pll_cases.sh $(FAULT_DIR)/pll

# Each broken copy must build and fail its bench: a pll_ copy the phase loop cases, any other the reset
# benches. Each copy is a target of its own, so that make -j builds and runs them side by side
fault-benches-bad: $(addprefix $(FAULT_DIR)/bad/,$(addsuffix .result,$(FAULT_COPIES)))
	@status=0; test -n "$(FAULT_COPIES)" || { echo "fault-benches: no broken copies found"; exit 1; }; \
	for result in $^; do cat $$result; grep -q "^fault-benches: .* refused:" $$result || status=1; done; exit $$status

$(FAULT_DIR)/bad/%.result: FORCE
	@dir=$(FAULT_DIR)/bad/$*; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	echo "fault-benches: broken copy $*"; \
	if ! patch -d $$dir -p1 --no-backup-if-mismatch -F0 -s < $(FAULT_CASES)/$*.patch; then \
		echo "fault-benches: $* does not apply" > $@; exit 0; fi; \
	case $* in \
	pll_*) $(call timed,broken copy: $*) env RTL_DIR=$$dir/rtl DESIGN_JSON=$(DESIGN_JSON) \
		tests/run_pll_cases.sh $$dir/bench > $$dir/bench.log 2>&1; result=$$?;; \
	*) $(call timed,broken copy: $*) env RTL_DIR=$$dir/rtl BENCH_DEFINES="$(FAULT_BENCH_DEFINES)" \
		tests/run_reset_benches.sh $$dir/bench > $$dir/bench.log 2>&1; result=$$?;; \
	esac; \
	case $$result in \
	1) echo "fault-benches: $* refused: $$(grep -m 1 'FAIL' $$dir/bench.log)" > $@;; \
	0) echo "fault-benches: $* passed its bench" > $@;; \
	*) { echo "fault-benches: $* did not build"; tail -n 10 $$dir/bench.log; } > $@;; \
	esac
