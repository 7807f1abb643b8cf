# Release 1.3 merge flag, on a patched copy

MECO_DIR := $(BUILD)/meco
MECO_SRC := $(MECO_DIR)/src
MECO_PATCH := eco/retune_merged.patch
MECO_BAD_CASES := $(basename $(notdir $(wildcard eco/tests/cases/*.patch)))

# Inputs of each stage, as found in the copy
MECO_COPY := rtl model tb tests eco/tests design.json
MECO_TB_INPUTS := rtl tb tests/cases design.json
MECO_MODEL_INPUTS := model
MECO_BENCH_INPUTS := rtl tb/kit.f tb/spc_tb_pkg.sv design.json eco/tests/retune_merged_tb.sv eco/tests/run_bench.sh
MECO_BAD_INPUTS := $(MECO_BENCH_INPUTS) eco/tests/cases

.PHONY: meco-src meco-bench meco-bench-bad

meco-src: $(MECO_DIR)/src.stamp

meco-bench: $(MECO_DIR)/tb.pass $(MECO_DIR)/model.pass $(MECO_DIR)/bench.pass
	@echo "meco: every locked run, the model tests and the merge flag bench pass on the patched copy"

meco-bench-bad: $(MECO_DIR)/bad.pass
	@echo "meco: the merge flag bench fails on every broken copy ($(MECO_BAD_CASES))"

$(MECO_DIR):
	mkdir -p $@

# Hash files $(2) under folder $(1) into $(3), rewritten only when the content changes, so that stages rerun on content
meco_sum = (cd $(1) && find $(2) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum) > $(3).new; \
	if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); fi

$(MECO_DIR)/inputs.sum: FORCE | $(MECO_DIR)
	@$(call meco_sum,.,$(MECO_COPY) $(MECO_PATCH) meco.mk,$@)

# Copy the sources and apply the patch, refusing any hunk that fails or needs fuzz
$(MECO_DIR)/src.stamp: $(MECO_DIR)/inputs.sum
	@echo "meco: patching a copy in $(MECO_SRC)"
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)/eco
	cp -r rtl model tb tests design.json $(MECO_SRC)/
	cp -r eco/tests $(MECO_SRC)/eco/
	@cd $(MECO_SRC) && patch -p1 --no-backup-if-mismatch -F0 < $(abspath $(MECO_PATCH)) > $(abspath $(MECO_DIR))/patch.log 2>&1; \
	status=$$?; cat $(abspath $(MECO_DIR))/patch.log; \
	if [ $$status -ne 0 ] || [ -n "$$(find . -name '*.rej')" ]; then echo "meco: $(MECO_PATCH) does not apply cleanly"; exit 1; fi
	touch $@

$(MECO_DIR)/tb.sum: $(MECO_DIR)/src.stamp
	@$(call meco_sum,$(MECO_SRC),$(MECO_TB_INPUTS),$(abspath $@))

$(MECO_DIR)/model.sum: $(MECO_DIR)/src.stamp
	@$(call meco_sum,$(MECO_SRC),$(MECO_MODEL_INPUTS),$(abspath $@))

$(MECO_DIR)/bench.sum: $(MECO_DIR)/src.stamp
	@$(call meco_sum,$(MECO_SRC),$(MECO_BENCH_INPUTS),$(abspath $@))

$(MECO_DIR)/bad.sum: $(MECO_DIR)/src.stamp
	@$(call meco_sum,$(MECO_SRC),$(MECO_BAD_INPUTS),$(abspath $@))

# Run every locked run of the copy's bench
$(MECO_DIR)/tb.pass: $(MECO_DIR)/tb.sum
	@echo "meco: locked runs of the patched copy"
	BUILD_DIR=$(abspath $(MECO_DIR))/tb $(MECO_SRC)/tb/run.sh
	touch $@

$(MECO_DIR)/model.pass: $(MECO_DIR)/model.sum
	@echo "meco: model tests of the patched copy"
	@cd $(MECO_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/test_model.py > $(abspath $(MECO_DIR))/model.log 2>&1; \
	status=$$?; [ $$status -eq 0 ] || grep -B 12 -E "^[a-z_0-9]+ failed$$" $(abspath $(MECO_DIR))/model.log; \
	tail -n 1 $(abspath $(MECO_DIR))/model.log; exit $$status
	touch $@

$(MECO_DIR)/bench.pass: $(MECO_DIR)/bench.sum
	@echo "meco: merge flag bench on the patched copy"
	$(MECO_SRC)/eco/tests/run_bench.sh $(MECO_SRC) $(MECO_DIR)/bench
	touch $@

# Each broken copy must build and then fail the bench
$(MECO_DIR)/bad.pass: $(MECO_DIR)/bad.sum
	@status=0; for name in $(MECO_BAD_CASES); do \
	dir=$(MECO_DIR)/bad/$$name; rm -rf $$dir; mkdir -p $$dir; cp -r $(MECO_SRC) $$dir/src; \
	echo "meco: merge flag bench on the broken copy $$name"; \
	(cd $$dir/src && patch -p1 --no-backup-if-mismatch -F0 -s < eco/tests/cases/$$name.patch) \
	|| { echo "meco: case $$name does not apply"; status=1; continue; }; \
	$$dir/src/eco/tests/run_bench.sh $$dir/src $$dir/bench; result=$$?; \
	case $$result in \
	1) echo "meco: $$name refused by the bench";; \
	0) echo "meco: $$name passed the bench"; status=1;; \
	*) echo "meco: $$name did not build"; status=1;; \
	esac; \
	done; exit $$status
	touch $@
