# RLS schedule checks on broken copies of the RTL

RLS_SCHEDULE_DIR := $(BUILD)/rls/schedule_bad
RLS_SCHEDULE_CASES := tests/cases/rls_schedule_bad
RLS_SCHEDULE_DESIGNS := 2:design.json 3:designs/pauridia_spc3.json
# A broken copy runs past its first failed assertion, so that a later claim in the same block is reported too
RLS_SCHEDULE_RUN := +test=workload +verilator+error+limit+100

.PHONY: rls-schedule-bad

# The unbroken copy must pass the run at both lane counts with no assertion failed. Each broken copy must
# then build and fail the run at the lane counts that its patch names (Lanes:), on the conflict that it
# names (Expect:)
rls-schedule-bad:
	@status=0; patches=$$(ls $(RLS_SCHEDULE_CASES)/*.patch 2>/dev/null); \
	test -n "$$patches" || { echo "rls-schedule: no broken copies in $(RLS_SCHEDULE_CASES)"; exit 1; }; \
	for entry in $(RLS_SCHEDULE_DESIGNS); do \
		lanes=$${entry%%:*}; design=$${entry#*:}; dir=$(RLS_SCHEDULE_DIR)/unbroken_lanes$$lanes; \
		rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
		echo "rls-schedule: unbroken copy at $$lanes lanes"; \
		$(call timed,broken copy: rls unbroken at $$lanes lanes) RTL_DIR=$$dir/rtl BUILD_DIR=$$dir/bench DESIGN_JSON=$$design tb/run.sh "$(RLS_SCHEDULE_RUN)" > $$dir/bench.log 2>&1; result=$$?; \
		if [ $$result -eq 0 ] && ! grep -q "%Error" $$dir/bench/test=*.log; then \
			echo "rls-schedule: unbroken copy passed at $$lanes lanes: $$(grep '^test=' $$dir/bench.log)"; \
		else echo "rls-schedule: the unbroken copy failed at $$lanes lanes"; tail -n 5 $$dir/bench.log; exit 1; fi; \
	done; \
	for patch in $$patches; do \
		name=$$(basename $$patch .patch); \
		expect=$$(sed -n 's/^Expect: //p' $$patch); lanes_list=$$(sed -n 's/^Lanes: //p' $$patch); \
		if [ -z "$$expect" ] || [ -z "$$lanes_list" ]; then echo "rls-schedule: $$name names no lane count or conflict"; status=1; continue; fi; \
		for lanes in $$lanes_list; do \
			design=$$(echo "$(RLS_SCHEDULE_DESIGNS)" | tr ' ' '\n' | sed -n "s/^$$lanes://p"); \
			if [ -z "$$design" ]; then echo "rls-schedule: $$name names $$lanes lanes, which has no design"; status=1; continue; fi; \
			dir=$(RLS_SCHEDULE_DIR)/$$name/lanes$$lanes; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
			echo "rls-schedule: broken copy $$name at $$lanes lanes"; \
			patch -d $$dir -p1 --no-backup-if-mismatch -F0 -s < $$patch \
				|| { echo "rls-schedule: $$name does not apply"; status=1; continue; }; \
			$(call timed,broken copy: rls $$name at $$lanes lanes) RTL_DIR=$$dir/rtl BUILD_DIR=$$dir/bench DESIGN_JSON=$$design tb/run.sh "$(RLS_SCHEDULE_RUN)" > $$dir/bench.log 2>&1; result=$$?; \
			failure=$$(cat $$dir/bench/test=*.log 2>/dev/null | grep -m 1 "RLS schedule conflict: $$expect"); \
			if [ ! -x $$dir/bench/obj/Vspc_tb ]; then \
				echo "rls-schedule: $$name did not build"; tail -n 10 $$dir/bench.log; status=1; \
			elif [ $$result -eq 1 ] && [ -n "$$failure" ]; then \
				echo "rls-schedule: $$name refused at $$lanes lanes: $$failure"; \
			else echo "rls-schedule: $$name passed at $$lanes lanes or failed on another fault (exit $$result)"; \
				tail -n 3 $$dir/bench.log; status=1; fi; \
		done; \
	done; exit $$status

# Reservation table from the engine's stage decode, at both lane counts
RLS_TABLE_DIR := $(BUILD)/rls/table
RLS_TABLE_BAD_DIR := $(BUILD)/rls/table_bad
RLS_TABLE_SOURCES := scripts/rls_table.sh scripts/rls_table.py scripts/rls_early_read.awk tests/rls_table/rls_decode_tb.sv

.PHONY: rls-table rls-table-bad

rls-table: $(RLS_TABLE_SOURCES)
	@status=0; for entry in $(RLS_SCHEDULE_DESIGNS); do \
		lanes=$${entry%%:*}; design=$${entry#*:}; \
		echo "rls-table: $$lanes lanes"; \
		BUILD_DIR=$(RLS_TABLE_DIR)/lanes$$lanes DESIGN_JSON=$$design scripts/rls_table.sh || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "rls-table: tables written to $(RLS_TABLE_DIR)/lanes*/table.rst"; \
	else echo "rls-table: FAIL"; fi; exit $$status

# An unbroken copy of the RTL must pass at both lane counts, and each broken copy of the schedule checks must
# fail at the lane counts that its patch names, on a double claim. Dumps cut short, emptied, with a line
# changed or with a quotient read a cycle early must fail as well
rls-table-bad: $(RLS_TABLE_SOURCES)
	@status=0; patches=$$(ls $(RLS_SCHEDULE_CASES)/*.patch 2>/dev/null); \
	test -n "$$patches" || { echo "rls-table-bad: no broken copies in $(RLS_SCHEDULE_CASES)"; exit 1; }; \
	for entry in $(RLS_SCHEDULE_DESIGNS); do \
		lanes=$${entry%%:*}; design=$${entry#*:}; dir=$(RLS_TABLE_BAD_DIR)/unbroken_lanes$$lanes; \
		rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
		if RTL_DIR=$$dir/rtl BUILD_DIR=$$dir/table DESIGN_JSON=$$design scripts/rls_table.sh > $$dir/table.log 2>&1; then \
			echo "rls-table-bad: unbroken copy passed at $$lanes lanes"; \
		else tail -n 5 $$dir/table.log; echo "rls-table-bad: the unbroken copy failed at $$lanes lanes"; exit 1; fi; \
	done; \
	for patch in $$patches; do \
		name=$$(basename $$patch .patch); lanes_list=$$(sed -n 's/^Lanes: //p' $$patch); \
		test -n "$$lanes_list" || { echo "rls-table-bad: $$name names no lane count"; status=1; continue; }; \
		for lanes in $$lanes_list; do \
			design=$$(echo "$(RLS_SCHEDULE_DESIGNS)" | tr ' ' '\n' | sed -n "s/^$$lanes://p"); \
			dir=$(RLS_TABLE_BAD_DIR)/$$name/lanes$$lanes; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
			patch -d $$dir -p1 --no-backup-if-mismatch -F0 -s < $$patch \
				|| { echo "rls-table-bad: $$name does not apply"; status=1; continue; }; \
			RTL_DIR=$$dir/rtl BUILD_DIR=$$dir/table DESIGN_JSON=$$design scripts/rls_table.sh > $$dir/table.log 2>&1; result=$$?; \
			failure=$$(grep -m 1 "^rls table: FAIL .*claimed twice" $$dir/table.log); \
			if [ $$result -eq 1 ] && [ -n "$$failure" ]; then echo "rls-table-bad: $$name refused at $$lanes lanes: $$failure"; \
			else tail -n 5 $$dir/table.log; echo "rls-table-bad: $$name passed at $$lanes lanes or failed for another reason"; status=1; fi; \
		done; \
	done; \
	dump=$(RLS_TABLE_BAD_DIR)/unbroken_lanes2/table/decode.txt; dir=$(RLS_TABLE_BAD_DIR)/dumps; rm -rf $$dir; mkdir -p $$dir; \
	head -n 41 $$dump > $$dir/short.txt; : > $$dir/empty.txt; sed '20s/ read=[01]$$//' $$dump > $$dir/changed.txt; \
	awk -f scripts/rls_early_read.awk $$dump $$dump > $$dir/early.txt; \
	for case in "short:block cycles .* missing" "empty:is empty" "changed:cannot read" "early:before its 9-cycle division ends"; do \
		name=$${case%%:*}; expect=$${case#*:}; \
		python3 scripts/rls_table.py --dump $$dir/$$name.txt --table $$dir/$$name.rst --block $$dir/$$name.txt.block > $$dir/$$name.log 2>&1; result=$$?; \
		failure=$$(grep -m 1 "^rls table: FAIL .*$$expect" $$dir/$$name.log); \
		if [ $$result -eq 1 ] && [ -n "$$failure" ]; then echo "rls-table-bad: $$name dump refused: $$failure"; \
		else cat $$dir/$$name.log; echo "rls-table-bad: $$name dump passed or failed for another reason"; status=1; fi; \
	done; exit $$status
