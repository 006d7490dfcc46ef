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
