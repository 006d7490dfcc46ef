# Release run, and the checks of its parsing and of the generated pin tables

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/release
PYTHON  ?= python3
CASES   := $(ROOT)/tests/cases/release
PARSE   := $(PYTHON) release.py --parse
CHECKS  := $(BUILD)-checks

.PHONY: release test

release: test
	$(PYTHON) release.py --build $(BUILD)

# Every parser must read its good case and fail on a missing or malformed figure
test:
	rm -rf $(CHECKS) && mkdir -p $(CHECKS)
	$(PYTHON) pin_plan.py --check

	@# Four-state run
	$(PARSE) fourstate output=$(CASES)/fourstate.txt > $(CHECKS)/fourstate.out
	grep -q "^control outputs without an unknown value: [1-9]" $(CHECKS)/fourstate.out
	grep -v "^fourstate: PASSED" $(CASES)/fourstate.txt > $(CHECKS)/fourstate_missing.txt
	! $(PARSE) fourstate output=$(CHECKS)/fourstate_missing.txt > $(CHECKS)/fourstate_missing.out
	grep -q "^FAIL make -C sim fourstate: no line for the verdict" $(CHECKS)/fourstate_missing.out
	sed 's/^fourstate: \([0-9]*\) port values/fourstate: \1x port values/' $(CASES)/fourstate.txt \
	  > $(CHECKS)/fourstate_malformed.txt
	! $(PARSE) fourstate output=$(CHECKS)/fourstate_malformed.txt > $(CHECKS)/fourstate_malformed.out
	grep -q "^FAIL make -C sim fourstate: malformed the judged count" $(CHECKS)/fourstate_malformed.out

	@# Coverage
	$(PARSE) coverage output=$(CASES)/coverage.txt > $(CHECKS)/coverage.out
	grep -q "^RTL line coverage: 95.3%, 2908 of 3051 lines" $(CHECKS)/coverage.out
	sed 's/^\(RTL total.*\)%$$/\1/' $(CASES)/coverage.txt > $(CHECKS)/coverage_malformed.txt
	! $(PARSE) coverage output=$(CHECKS)/coverage_malformed.txt > $(CHECKS)/coverage_malformed.out
	grep -q "^FAIL make -C tb coverage: malformed the RTL total" $(CHECKS)/coverage_malformed.out

	@# Routed seed
	! $(PARSE) seeds seed4=$(CASES)/seed4_timing.txt > $(CHECKS)/seeds.out
	@# The summary of the release 1.3 run, whose product's bar line once hid the verdict
	! $(PARSE) seeds seed4=$(CASES)/seed4_timing.txt seeds=$(CASES)/seeds_summary.md > $(CHECKS)/summary.out
	grep -q "^committed seed: passes" $(CHECKS)/summary.out
	grep -q "^committed seed and two others: met" $(CHECKS)/summary.out
	! grep -q "malformed the verdict" $(CHECKS)/summary.out
	grep -v "^Committed seed passes" $(CASES)/seeds_summary.md > $(CHECKS)/seeds_no_verdict.md
	! $(PARSE) seeds seed4=$(CASES)/seed4_timing.txt seeds=$(CHECKS)/seeds_no_verdict.md > $(CHECKS)/no_verdict.out
	grep -q "^FAIL seeds.md: no line for the verdict" $(CHECKS)/no_verdict.out
	grep -q "^seed 4: FAIL, misses vin2_clk 147.75 of 148.50; .* loop slack +3.128 ns, crossings 27 of 27" \
	  $(CHECKS)/seeds.out
	grep -q "^FAIL seed 1 has no timing summary" $(CHECKS)/seeds.out
	sed 's/^Recursion loop slack: +3.128 ns/Recursion loop slack: 3.128 ns/' $(CASES)/seed4_timing.txt \
	  > $(CHECKS)/seed4_malformed.txt
	! $(PARSE) seeds seed4=$(CHECKS)/seed4_malformed.txt > $(CHECKS)/seeds_malformed.out
	grep -q "^FAIL seed4/timing.txt: malformed the loop slack" $(CHECKS)/seeds_malformed.out
	grep -v "^Crossings" $(CASES)/seed4_timing.txt > $(CHECKS)/seed4_no_crossings.txt
	! $(PARSE) seeds seed4=$(CHECKS)/seed4_no_crossings.txt > $(CHECKS)/seeds_no_crossings.out
	grep -q "^FAIL seed4/timing.txt: no crossing section" $(CHECKS)/seeds_no_crossings.out

	@# Seed stopped by the stall rule, and a stall record that does not parse
	! $(PARSE) seeds seed4=$(CASES)/seed4_timing.txt seed1_stall=$(CASES)/seed1_stall.txt > $(CHECKS)/seeds_stall.out
	grep -q "^seed 1: router stalled at iteration 683000 with 4 arcs left, no new lowest count for 1800 s" \
	  $(CHECKS)/seeds_stall.out
	grep -q "^FAIL seed 1 stalled in the router" $(CHECKS)/seeds_stall.out
	sed 's/ arcs left/ arcs/' $(CASES)/seed1_stall.txt > $(CHECKS)/seed1_stall_malformed.txt
	! $(PARSE) seeds seed4=$(CASES)/seed4_timing.txt seed1_stall=$(CHECKS)/seed1_stall_malformed.txt \
	  > $(CHECKS)/seeds_stall_malformed.out
	grep -q "^FAIL seed1/stall.txt: STALLED at iteration 683000 with 4 arcs," $(CHECKS)/seeds_stall_malformed.out

	@# Reason of a failed stage: the innermost failed make target, not the expected FAIL line of a planted check
	$(PYTHON) release.py --reason $(CASES)/ci_failed_target.txt > $(CHECKS)/reason.out
	grep -qxF 'reason: `make -C flow floorplan-check` failed (Makefile:108, Error 1)' $(CHECKS)/reason.out
	grep -v "^make" $(CASES)/ci_failed_target.txt > $(CHECKS)/ci_no_target.txt
	$(PYTHON) release.py --reason $(CHECKS)/ci_no_target.txt > $(CHECKS)/reason_no_target.out
	grep -q "^reason: FAIL crossing\[0\].u_cdc.response_cut drives LUT4" $(CHECKS)/reason_no_target.out
	! $(PYTHON) release.py --reason $(CASES)/fourstate.txt > $(CHECKS)/reason_none.out
	grep -qxF "reason: none found" $(CHECKS)/reason_none.out

	@# Full-size testbench run, whose log does not yet print the rates
	! $(PARSE) tb-full output=$(CASES)/tb_full_output.txt latency_full_size=$(CASES)/latency_full_size.txt \
	  > $(CHECKS)/tb_full.out
	grep -q "^latency: 1240 samples, 0.56 lines" $(CHECKS)/tb_full.out
	grep -q "^output 3 frames compared: 8" $(CHECKS)/tb_full.out
	grep -q "^full set: 3 passed, 0 failed" $(CHECKS)/tb_full.out
	grep -q "^FAIL latency_full_size.log: no line for the pair rate of output 0" $(CHECKS)/tb_full.out
	grep -q "^FAIL latency_full_size.log: no line for the SDRAM bytes per frame" $(CHECKS)/tb_full.out
	grep -q "^FAIL latency_full_size.log: no line for SDRAM_MAX_WAIT and SDRAM_MISSES" $(CHECKS)/tb_full.out
	sed 's/^timing: sav_offset=91718/timing: sav_offset=917x18/' $(CASES)/latency_full_size.txt \
	  > $(CHECKS)/latency_malformed.txt
	! $(PARSE) tb-full output=$(CASES)/tb_full_output.txt latency_full_size=$(CHECKS)/latency_malformed.txt \
	  > $(CHECKS)/latency_malformed.out
	grep -q "^FAIL latency_full_size.log: malformed SAV offset and latency" $(CHECKS)/latency_malformed.out

	@# Planted-fault table, with a report in which one baseline failed and most rows are missing
	! $(PARSE) faults table=$(ROOT)/tools/faults/faults.csv report=$(CASES)/faults_report.md \
	  anchors=$(CASES)/faults_anchors.txt equiv=$(CASES)/faults_equiv.txt > $(CHECKS)/faults.out
	grep -q "^F011: equivalent, proved" $(CHECKS)/faults.out
	grep -q "^F008: equivalent on a written argument, not proved" $(CHECKS)/faults.out
	grep -q "^FAIL F007 not judged" $(CHECKS)/faults.out
	grep -q "^FAIL F013 has no verdict" $(CHECKS)/faults.out
	sed 's/^run: 13 of 13/run: 13 of x/' $(CASES)/faults_anchors.txt > $(CHECKS)/faults_anchors_malformed.txt
	! $(PARSE) faults table=$(ROOT)/tools/faults/faults.csv report=$(CASES)/faults_report.md \
	  anchors=$(CHECKS)/faults_anchors_malformed.txt equiv=$(CASES)/faults_equiv.txt > $(CHECKS)/faults_malformed.out
	grep -q "^FAIL anchors: malformed the anchor count" $(CHECKS)/faults_malformed.out
	@echo "test: every parser read its case and failed on each missing or malformed figure"
