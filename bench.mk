# Release testbench runs on broken copies of the RTL

RELEASE_BENCH_DIR := $(BUILD)/bench_rel
RELEASE_BENCH_CASES := tests/cases
# Each folder of broken copies and the test that must refuse them
RELEASE_BENCH_BAD := select_source_bad:select_source retune_merged_bad:retune_merged

.PHONY: release-bench-bad

# The runs of design.json that take the tests must pass on an unbroken copy. Each broken copy must then
# build and fail those runs with a failure of its own test, since a test that follows a host run reports
# under its own name.
release-bench-bad:
	@status=0; dir=$(RELEASE_BENCH_DIR)/bad/unbroken; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	tests=""; for entry in $(RELEASE_BENCH_BAD); do tests="$$tests $${entry#*:}"; done; \
	echo "release-bench: unbroken copy"; \
	if RUNS_OF="$$tests" RTL_DIR=$$dir/rtl BUILD_DIR=$$dir/bench tb/run.sh > $$dir/bench.log 2>&1; then \
		echo "release-bench: unbroken copy passed the runs that take$$tests"; grep "^test=" $$dir/bench.log; \
	else echo "release-bench: the unbroken copy failed"; tail -n 10 $$dir/bench.log; exit 1; fi; \
	for entry in $(RELEASE_BENCH_BAD); do \
		folder=$${entry%%:*}; test=$${entry#*:}; \
		patches=$$(ls $(RELEASE_BENCH_CASES)/$$folder/*.patch 2>/dev/null); \
		test -n "$$patches" || { echo "release-bench: no broken copies in $(RELEASE_BENCH_CASES)/$$folder"; status=1; continue; }; \
		for patch in $$patches; do \
			name=$$(basename $$patch .patch); dir=$(RELEASE_BENCH_DIR)/bad/$$(basename $$folder)/$$name; \
			rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
			echo "release-bench: broken copy $$folder/$$name against $$test"; \
			patch -d $$dir -p1 --no-backup-if-mismatch -F0 -s < $$patch \
				|| { echo "release-bench: $$name does not apply"; status=1; continue; }; \
			RUNS_OF=$$test RTL_DIR=$$dir/rtl BUILD_DIR=$$dir/bench tb/run.sh > $$dir/bench.log 2>&1; result=$$?; \
			failure=$$(cat $$dir/bench/*.log 2>/dev/null | grep -m 1 "^BENCH FAIL $$test "); \
			if [ ! -x $$dir/bench/obj/Vspc_tb ]; then \
				echo "release-bench: $$name did not build"; tail -n 10 $$dir/bench.log; status=1; \
			elif [ $$result -eq 1 ] && [ -n "$$failure" ]; then \
				echo "release-bench: $$name refused: $$failure"; \
			else echo "release-bench: $$name passed $$test (exit $$result)"; tail -n 3 $$dir/bench.log; status=1; fi; \
		done; \
	done; exit $$status
