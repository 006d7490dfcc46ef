# Release run, and the checks of its parsing and of the generated pin tables

ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/release
PYTHON  ?= python3
CASES   := $(ROOT)/tests/cases/release
PARSE   := $(PYTHON) release.py --parse
CHECKS  := $(BUILD)-checks
SUMMARIZE := $(PYTHON) $(ROOT)/flow/summarize_seeds.py

# Records of a routed seed that passed every gate of make pnr, and the three besides the committed seed
SEED_PASS   = seed$(1)=$(CASES)/seed_timing_pass.txt seed$(1)_fifo=$(CASES)/seed_fifo_sites.txt \
              seed$(1)_fifo_status=$(CASES)/seed_status.txt seed$(1)_nextpnr_status=$(CASES)/seed_status.txt
OTHER_SEEDS = $(foreach seed,1 3 4,$(call SEED_PASS,$(seed)))

# Seed folders as make pnr leaves them, one set per case
RUNS    := $(CHECKS)/runs
TIMINGS  = $(foreach seed,1 2 3 4,$(RUNS)/$(1)/seed$(seed)/timing.txt)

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

	@# Gates of make pnr besides timing: FIFO sites on every seed, nextpnr exit status in each seed's pass
	sed -e 's|^\(channel\[2\]\.path\.video_in\.fifo\.mem\.0\.1  *\)X8/Y70/EBR1      in |\1X60/Y70/EBR0     OUTSIDE |' \
	  -e 's/ 12 of 12$$/ 11 of 12/' $(CASES)/seed_fifo_sites.txt > $(CHECKS)/fifo_outside.txt
	grep -q "X60/Y70/EBR0 *OUTSIDE channel2_fifo" $(CHECKS)/fifo_outside.txt
	sed 's/ 12 of 12$$/ 11 of 12/' $(CASES)/seed_fifo_sites.txt > $(CHECKS)/fifo_short.txt
	sed 's/ 12 of 12$$/ 12 of twelve/' $(CASES)/seed_fifo_sites.txt > $(CHECKS)/fifo_malformed.txt
	grep -v "^FIFO block RAMs" $(CASES)/seed_fifo_sites.txt > $(CHECKS)/fifo_no_count.txt
	sed 's/^0$$/1/' $(CASES)/seed_status.txt > $(CHECKS)/status_one.txt
	sed 's/^0$$/124/' $(CASES)/seed_status.txt > $(CHECKS)/status_timeout.txt
	sed '/^0$$/d' $(CASES)/seed_status.txt > $(CHECKS)/status_empty.txt
	$(PARSE) seeds $(call SEED_PASS,2) $(OTHER_SEEDS) seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_pass.out
	grep -q "^seed 2: PASS, every clock met; .* crossings 27 of 27 within bound, FIFO block RAMs in their regions 12 of 12$$" \
	  $(CHECKS)/gates_pass.out
	test "$$(grep -c "^seed [1-4]: PASS, every clock met;" $(CHECKS)/gates_pass.out)" = 4
	! grep -q "^FAIL" $(CHECKS)/gates_pass.out
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_fifo=$(CHECKS)/fifo_outside.txt \
	  seed2_fifo_status=$(CHECKS)/status_one.txt seed2_nextpnr_status=$(CASES)/seed_status.txt \
	  seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_outside.out
	grep -qx "FAIL seed 2: FIFO block RAMs in their regions 11 of 12, check status 1, outside: channel\[2\]\.path\.video_in\.fifo\.mem\.0\.1" \
	  $(CHECKS)/gates_outside.out
	@# A seed besides the committed one fails the release too
	! $(PARSE) seeds $(call SEED_PASS,1) $(call SEED_PASS,2) $(call SEED_PASS,4) seed3=$(CASES)/seed_timing_pass.txt \
	  seed3_fifo=$(CHECKS)/fifo_outside.txt seed3_fifo_status=$(CHECKS)/status_one.txt \
	  seed3_nextpnr_status=$(CASES)/seed_status.txt seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_outside_seed3.out
	grep -q "^FAIL seed 3: FIFO block RAMs in their regions 11 of 12, check status 1, outside: " $(CHECKS)/gates_outside_seed3.out
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_nextpnr_status=$(CASES)/seed_status.txt \
	  seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_no_fifo.out
	grep -qx "FAIL seed 2: the FIFO-site check did not run" $(CHECKS)/gates_no_fifo.out
	grep -q "^seed 2: PASS, .* FIFO block RAMs in their regions not checked$$" $(CHECKS)/gates_no_fifo.out
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_fifo=$(CASES)/seed_fifo_sites.txt \
	  seed2_nextpnr_status=$(CASES)/seed_status.txt seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_no_fifo_status.out
	grep -qx "FAIL seed 2: the FIFO-site check did not run" $(CHECKS)/gates_no_fifo_status.out
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_fifo_status=$(CASES)/seed_status.txt \
	  seed2_nextpnr_status=$(CASES)/seed_status.txt seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_no_fifo_table.out
	grep -qx "FAIL seed 2: the FIFO-site check did not run" $(CHECKS)/gates_no_fifo_table.out
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_fifo=$(CHECKS)/fifo_short.txt \
	  seed2_fifo_status=$(CASES)/seed_status.txt seed2_nextpnr_status=$(CASES)/seed_status.txt \
	  seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_short.out
	grep -qx "FAIL seed 2: FIFO block RAMs in their regions 11 of 12, check status 0" $(CHECKS)/gates_short.out
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_fifo=$(CHECKS)/fifo_malformed.txt \
	  seed2_fifo_status=$(CASES)/seed_status.txt seed2_nextpnr_status=$(CASES)/seed_status.txt \
	  seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_malformed.out
	grep -q "^FAIL seed2/fifo_sites.txt: malformed the FIFO-site count: FIFO block RAMs in their regions: 12 of twelve" \
	  $(CHECKS)/gates_malformed.out
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_fifo=$(CHECKS)/fifo_no_count.txt \
	  seed2_fifo_status=$(CASES)/seed_status.txt seed2_nextpnr_status=$(CASES)/seed_status.txt \
	  seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_no_count.out
	grep -qx "FAIL seed2/fifo_sites.txt: no line for the FIFO-site count" $(CHECKS)/gates_no_count.out
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_fifo=$(CASES)/seed_fifo_sites.txt \
	  seed2_fifo_status=$(CASES)/seed_status.txt seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_no_nextpnr.out
	grep -qx "FAIL seed 2 has no nextpnr exit status" $(CHECKS)/gates_no_nextpnr.out
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_fifo=$(CASES)/seed_fifo_sites.txt \
	  seed2_fifo_status=$(CASES)/seed_status.txt seed2_nextpnr_status=$(CHECKS)/status_timeout.txt \
	  seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_timeout.out
	grep -qx "seed 2 nextpnr exit status: 124" $(CHECKS)/gates_timeout.out
	grep -qx "FAIL the seed records do not show the committed seed and one other passing" $(CHECKS)/gates_timeout.out
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_fifo=$(CASES)/seed_fifo_sites.txt \
	  seed2_fifo_status=$(CASES)/seed_status.txt seed2_nextpnr_status=$(CHECKS)/status_empty.txt \
	  seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_empty_status.out
	grep -qx "seed 2 nextpnr exit status: empty" $(CHECKS)/gates_empty_status.out
	grep -qx "FAIL the seed records do not show the committed seed and one other passing" $(CHECKS)/gates_empty_status.out

	@# The records of the release 1.4 run, where nextpnr exited with 1 on the two seeds that
	@# missed vin3_clk: the verdict is met, and the exit status alone is not a problem
	$(PARSE) seeds seeds=$(CASES)/seeds_1_4/seeds.md $(foreach seed,1 2 3 4,seed$(seed)=$(CASES)/seeds_1_4/seed$(seed)_timing.txt \
	  seed$(seed)_fifo=$(CASES)/seeds_1_4/seed$(seed)_fifo_sites.txt seed$(seed)_fifo_status=$(CASES)/seeds_1_4/seed$(seed)_fifo_sites.status \
	  seed$(seed)_nextpnr_status=$(CASES)/seeds_1_4/seed$(seed)_nextpnr.status) > $(CHECKS)/seeds_1_4.out
	grep -qx "verdict from the seed records: committed seed passes, 1 of 3 other seeds pass" $(CHECKS)/seeds_1_4.out
	grep -qx "seed 3 nextpnr exit status: 1" $(CHECKS)/seeds_1_4.out
	sed 's/^0$$/1/' $(CASES)/seeds_1_4/seed1_nextpnr.status > $(CHECKS)/seed1_status_one.txt
	! $(PARSE) seeds seeds=$(CASES)/seeds_1_4/seeds.md $(foreach seed,2 3 4,seed$(seed)=$(CASES)/seeds_1_4/seed$(seed)_timing.txt \
	  seed$(seed)_fifo=$(CASES)/seeds_1_4/seed$(seed)_fifo_sites.txt seed$(seed)_fifo_status=$(CASES)/seeds_1_4/seed$(seed)_fifo_sites.status \
	  seed$(seed)_nextpnr_status=$(CASES)/seeds_1_4/seed$(seed)_nextpnr.status) seed1=$(CASES)/seeds_1_4/seed1_timing.txt \
	  seed1_fifo=$(CASES)/seeds_1_4/seed1_fifo_sites.txt seed1_fifo_status=$(CASES)/seeds_1_4/seed1_fifo_sites.status \
	  seed1_nextpnr_status=$(CHECKS)/seed1_status_one.txt > $(CHECKS)/seeds_1_4_committed_status.out
	grep -qx "FAIL the seed records do not show the committed seed and one other passing" $(CHECKS)/seeds_1_4_committed_status.out

	@# A table short of a channel's rows, a count of zero, and a committed seed whose own
	@# timing fails under a summary that says met
	grep -v "channel3_fifo$$" $(CASES)/seed_fifo_sites.txt | sed 's/ 12 of 12$$/ 9 of 9/' > $(CHECKS)/fifo_no_channel3.txt
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_fifo=$(CHECKS)/fifo_no_channel3.txt \
	  seed2_fifo_status=$(CASES)/seed_status.txt seed2_nextpnr_status=$(CASES)/seed_status.txt \
	  seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_no_channel3.out
	grep -qx "FAIL seed 2: FIFO-site rows per channel 3/3/3/0 do not make up the count 9" $(CHECKS)/gates_no_channel3.out
	grep "^FIFO block RAMs" $(CASES)/seed_fifo_sites.txt | sed 's/ 12 of 12$$/ 00 of 00/' > $(CHECKS)/fifo_zero.txt
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed_timing_pass.txt seed2_fifo=$(CHECKS)/fifo_zero.txt \
	  seed2_fifo_status=$(CASES)/seed_status.txt seed2_nextpnr_status=$(CASES)/seed_status.txt \
	  seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_zero.out
	grep -qx "FAIL seed 2: FIFO block RAMs in their regions 0 of 0, check status 0" $(CHECKS)/gates_zero.out
	! $(PARSE) seeds $(OTHER_SEEDS) seed2=$(CASES)/seed4_timing.txt seed2_fifo=$(CASES)/seed_fifo_sites.txt \
	  seed2_fifo_status=$(CASES)/seed_status.txt seed2_nextpnr_status=$(CASES)/seed_status.txt \
	  seeds=$(CASES)/seeds_summary.md > $(CHECKS)/gates_timing_fail.out
	grep -qx "FAIL the seed records do not show the committed seed and one other passing" $(CHECKS)/gates_timing_fail.out
	grep -qx "verdict from the seed records: committed seed fails, 3 of 3 other seeds pass" $(CHECKS)/gates_timing_fail.out

	@# Seeds verdict of summarize_seeds.py on seed folders, first all four passing
	for seed in 1 2 3 4; do \
	  mkdir -p $(RUNS)/pass/seed$$seed && \
	  cp $(CASES)/seed_timing_pass.txt $(RUNS)/pass/seed$$seed/timing.txt && \
	  cp $(CASES)/seed_fifo_sites.txt $(RUNS)/pass/seed$$seed/fifo_sites.txt && \
	  cp $(CASES)/seed_status.txt $(RUNS)/pass/seed$$seed/fifo_sites.status && \
	  cp $(CASES)/seed_status.txt $(RUNS)/pass/seed$$seed/nextpnr.status || exit 1; \
	done
	$(SUMMARIZE) --committed 2 $(call TIMINGS,pass) > $(RUNS)/pass.md
	grep -qx "Committed seed passes, 3 of 3 other seeds pass: met" $(RUNS)/pass.md
	grep -qx "Committed seed and two others: met" $(RUNS)/pass.md
	grep -q "^| 2 (committed) | PASS | .* | 12 of 12 |$$" $(RUNS)/pass.md

	@# FIFO block RAM outside its region on the committed seed
	cp -r $(RUNS)/pass $(RUNS)/outside
	cp $(CHECKS)/fifo_outside.txt $(RUNS)/outside/seed2/fifo_sites.txt
	cp $(CHECKS)/status_one.txt $(RUNS)/outside/seed2/fifo_sites.status
	! $(SUMMARIZE) --committed 2 $(call TIMINGS,outside) > $(RUNS)/outside.md
	grep -qx "Committed seed fails, 3 of 3 other seeds pass: not met" $(RUNS)/outside.md
	grep -q "^| 2 (committed) | FAIL, FIFO block RAMs in their regions 11 of 12 (check status 1) |" $(RUNS)/outside.md

	@# The same on the three other seeds, which leaves the committed seed alone
	cp -r $(RUNS)/pass $(RUNS)/outside_others
	for seed in 1 3 4; do \
	  cp $(CHECKS)/fifo_outside.txt $(RUNS)/outside_others/seed$$seed/fifo_sites.txt && \
	  cp $(CHECKS)/status_one.txt $(RUNS)/outside_others/seed$$seed/fifo_sites.status || exit 1; \
	done
	! $(SUMMARIZE) --committed 2 $(call TIMINGS,outside_others) > $(RUNS)/outside_others.md
	grep -qx "Committed seed passes, 0 of 3 other seeds pass: not met" $(RUNS)/outside_others.md

	@# FIFO-site records missing on the committed seed
	cp -r $(RUNS)/pass $(RUNS)/no_fifo
	rm $(RUNS)/no_fifo/seed2/fifo_sites.txt $(RUNS)/no_fifo/seed2/fifo_sites.status
	! $(SUMMARIZE) --committed 2 $(call TIMINGS,no_fifo) > $(RUNS)/no_fifo.md
	grep -qx "Committed seed fails, 3 of 3 other seeds pass: not met" $(RUNS)/no_fifo.md
	grep -q "^| 2 (committed) | FAIL, FIFO-site check did not run |" $(RUNS)/no_fifo.md

	@# nextpnr exit status of a run cut off by its time limit
	cp -r $(RUNS)/pass $(RUNS)/timeout
	cp $(CHECKS)/status_timeout.txt $(RUNS)/timeout/seed2/nextpnr.status
	! $(SUMMARIZE) --committed 2 $(call TIMINGS,timeout) > $(RUNS)/timeout.md
	grep -q "^| 2 (committed) | FAIL, nextpnr exit status 124 |" $(RUNS)/timeout.md

	@# A table short of a channel's rows
	cp -r $(RUNS)/pass $(RUNS)/no_channel3
	cp $(CHECKS)/fifo_no_channel3.txt $(RUNS)/no_channel3/seed2/fifo_sites.txt
	! $(SUMMARIZE) --committed 2 $(call TIMINGS,no_channel3) > $(RUNS)/no_channel3.md
	grep -q "^| 2 (committed) | FAIL, FIFO-site rows per channel 3/3/3/0 do not make up 9 of 9 |" $(RUNS)/no_channel3.md

	@# Runs that placed the FIFOs freely, which still need nextpnr's exit status
	cp -r $(RUNS)/pass $(RUNS)/free
	rm $(RUNS)/free/seed*/fifo_sites.txt $(RUNS)/free/seed*/fifo_sites.status
	$(SUMMARIZE) --committed 2 --without-fifo-sites $(call TIMINGS,free) > $(RUNS)/free.md
	grep -qx "Committed seed passes, 3 of 3 other seeds pass: met" $(RUNS)/free.md
	grep -q "^| 2 (committed) | PASS | .* | not judged |$$" $(RUNS)/free.md
	! $(SUMMARIZE) --committed 2 $(call TIMINGS,free) > $(RUNS)/free_judged.md
	grep -q "^| 2 (committed) | FAIL, FIFO-site check did not run |" $(RUNS)/free_judged.md
	cp -r $(RUNS)/free $(RUNS)/free_no_nextpnr
	rm $(RUNS)/free_no_nextpnr/seed2/nextpnr.status
	! $(SUMMARIZE) --committed 2 --without-fifo-sites $(call TIMINGS,free_no_nextpnr) > $(RUNS)/free_no_nextpnr.md
	grep -q "^| 2 (committed) | FAIL, no nextpnr exit status |" $(RUNS)/free_no_nextpnr.md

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
