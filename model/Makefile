# Bit-exact model library, reference, report
BUILD_DIR ?= ../build/model
TABLE_DIR := $(abspath ../rtl/tables)
CXX ?= g++
CXXFLAGS ?= -O2 -g -std=c++17 -Wall -Wextra -Werror
CPPFLAGS += -DITM_TABLE_DIR='"$(TABLE_DIR)"'

LIBRARY_SOURCES := itm_model.cpp
REPORT_SOURCES := reference.cpp patterns.cpp report.cpp
HEADERS := $(wildcard *.h)

COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD -- . ../rtl/tables ../tests/cases ../tools/tables ../tools/cases 2>/dev/null || echo -modified)

LIBRARY := $(BUILD_DIR)/libitm_model.a
REPORT := $(BUILD_DIR)/itm_report
SELFTEST := $(BUILD_DIR)/itm_selftest
DUMP := $(BUILD_DIR)/itm_dump
PIXEL := $(BUILD_DIR)/itm_pixel

.PHONY: all report report-full test clean

all: $(LIBRARY) $(REPORT) $(SELFTEST) $(DUMP) $(PIXEL)

$(BUILD_DIR)/%.o: %.cpp $(HEADERS) | $(BUILD_DIR)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(LIBRARY_SOURCES:%.cpp=$(BUILD_DIR)/%.o)
	rm -f $@
	ar rcs $@ $^

$(REPORT): $(REPORT_SOURCES:%.cpp=$(BUILD_DIR)/%.o) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(SELFTEST): $(BUILD_DIR)/selftest.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(DUMP): $(BUILD_DIR)/dump.o $(BUILD_DIR)/patterns.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(PIXEL): $(BUILD_DIR)/pixel_trace.o $(BUILD_DIR)/reference.o $(BUILD_DIR)/patterns.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD_DIR):
	mkdir -p $@

# Tables that cases state by parameters come from the generator, never from a second routine
GENERATE := python3 ../tools/tables/gen_tables.py

report: $(REPORT)
	$(GENERATE) --cases ../tests/cases/cases.txt --out $(BUILD_DIR)/report/tables
	$(REPORT) --cases ../tests/cases/cases.txt --out $(BUILD_DIR)/report --commit "$(COMMIT)" \
	  --case-tables $(BUILD_DIR)/report/tables

report-full: $(REPORT)
	$(GENERATE) --cases ../tests/cases/full.txt --out $(BUILD_DIR)/report_full/tables
	$(REPORT) --cases ../tests/cases/full.txt --out $(BUILD_DIR)/report_full --commit "$(COMMIT)" \
	  --command "make -C model report-full" --case-tables $(BUILD_DIR)/report_full/tables

CHECKED_CASES := bars_hlg r2_fall skin_contrast ro_sat_pq600_chroma ro_dark_edge_w5

test: $(SELFTEST) $(REPORT) $(DUMP)
	$(GENERATE) --check
	$(SELFTEST)
	$(GENERATE) --cases ../tests/cases/cases.txt --out $(BUILD_DIR)/report/tables
	$(REPORT) --cases ../tests/cases/cases.txt --out $(BUILD_DIR)/report --commit "$(COMMIT)" \
	  --case-tables $(BUILD_DIR)/report/tables
	for name in $(CHECKED_CASES); do \
	  rm -rf $(BUILD_DIR)/trace/$$name && mkdir -p $(BUILD_DIR)/trace/$$name && \
	  $(DUMP) ../tests/cases/cases.txt $$name $(BUILD_DIR)/trace/$$name $(BUILD_DIR)/report/tables && \
	  python3 numerics_check.py $(BUILD_DIR)/trace/$$name || exit 1; \
	done
	./bad_table_test.sh $(REPORT) $(SELFTEST) $(BUILD_DIR)
	$(MAKE) ramp-sets-check

clean:
	rm -rf $(BUILD_DIR)

# Register corners
# The set runs at 1,080 lines, because the vertical pass only meets gentle gradients at full
# height. Each case gets its own folder and one-line case list so that cases run side by side.
CORNERS_JOBS ?= 6
CORNER_KEY ?= corners
CORNER_LIST = ../tests/cases/$(CORNER_KEY).txt
CORNER_OUT = $(BUILD_DIR)/report_$(CORNER_KEY)
KNOWN_MISSES := $(abspath ../known_misses.txt)

# Corners that must match their reset twin bit for bit: local contrast off uses a gain of 1.0
# whatever CH_CONTRAST_GAIN holds, and the enable alone leaves PQ below the roll-off's start
SAME_AS_TWIN := texture.local_off texture_hlg.local_off highlights.ro_enable

.PHONY: report-corners report-corners-reduced corner-run corner-cases report-corners-table

report-corners: $(REPORT) $(DUMP)
	$(MAKE) corner-run CORNER_KEY=corners

report-corners-reduced: $(REPORT) $(DUMP)
	sed 's/#.*//; s/frames=[0-9]*//' ../tests/cases/corners.txt | awk 'NF { $$3 = $$4 = ""; print }' > $(BUILD_DIR)/corners.keys
	sed 's/#.*//; s/frames=[0-9]*//' ../tests/cases/corners_reduced.txt | awk 'NF { $$3 = $$4 = ""; print }' | \
	  diff $(BUILD_DIR)/corners.keys - || { echo "corners_reduced.txt is not a copy of corners.txt"; exit 1; }
	$(MAKE) corner-run CORNER_KEY=corners_reduced CORNERS_JOBS=4

corner-run:
	rm -rf $(CORNER_OUT) && mkdir -p $(CORNER_OUT)
	echo "$(COMMIT)" > $(CORNER_OUT)/state.txt
	sed 's/#.*//' $(CORNER_LIST) | awk 'NF { print > "$(CORNER_OUT)/" $$1 ".case" }'
	$(MAKE) -j$(CORNERS_JOBS) corner-cases CORNER_KEY=$(CORNER_KEY)
	@test -f $(KNOWN_MISSES) || { echo "FAIL no $(KNOWN_MISSES)"; exit 1; }
	@cd $(CORNER_OUT) && failed=0 && : > cases.tsv && \
	for file in *.case; do \
	  name=$${file%.case}; twin=$${name%%.*}; \
	  set -- $$(cat $$file); raster="$$3 x $$4"; \
	  set -- $$(grep -h "within one code" $$name/summary.txt); share=$$4; worst=$$9; met=$${10}; \
	  set -- $$(cat $$name/frame.txt); slope=$$6; \
	  same=twin; \
	  if [ "$$name" != "$$twin" ]; then \
	    if [ ! -f $$twin.output ]; then echo "FAIL $$name has no reset twin $$twin"; failed=1; same=none; \
	    elif cmp -s $$name.output $$twin.output; then same=yes; else same=no; fi; \
	  fi; \
	  expected=no; case " $(SAME_AS_TWIN) " in *" $$name "*) expected=yes ;; esac; \
	  if [ $$same = yes ] && [ $$expected = no ]; then echo "FAIL $$name is bit-exact to $$twin and tests nothing"; failed=1; fi; \
	  if [ $$same = no ] && [ $$expected = yes ]; then echo "FAIL $$name differs from $$twin"; failed=1; fi; \
	  listed=$$(awk -v key=$(CORNER_KEY) -v name=$$name '$$1 == key && $$2 == name { sub(/^[^#]*# */, ""); print; exit }' $(KNOWN_MISSES)); \
	  if [ -z "$$met" ]; then echo "FAIL $$name has no result line"; failed=1; met=none; \
	  elif [ $$met = met ] && [ -n "$$listed" ]; then echo "FAIL $$name meets its targets but is listed in known_misses.txt"; failed=1; \
	  elif [ $$met = MISSED ] && [ -n "$$listed" ]; then echo "KNOWN MISS $$name $$share ($$listed)"; \
	  elif [ $$met = MISSED ]; then echo "FAIL $$name missed its targets, $$share within one code"; failed=1; \
	  else echo "PASS $$name $$share"; fi; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$$name" "$$raster" "$$share" "$$worst" "$$met" "$$same" "$$slope" "$$listed" >> cases.tsv; \
	done; \
	echo "$(CORNER_KEY): $$(wc -l < cases.tsv) cases, summary in $(CORNER_OUT)/cases.tsv"; \
	exit $$failed

corner-cases: $(patsubst %.case,%.result,$(wildcard $(CORNER_OUT)/*.case))

# Report, then the model's output codes of every frame and the last frame's tone setup
$(CORNER_OUT)/%.result: $(CORNER_OUT)/%.case
	mkdir -p $(CORNER_OUT)/$*/trace
	$(GENERATE) --cases $< --out $(CORNER_OUT)/$*/tables
	$(REPORT) --cases $< --out $(CORNER_OUT)/$* --commit "$(COMMIT)" --command "make -C model report-$(CORNER_KEY)" \
	  --case-tables $(CORNER_OUT)/$*/tables > $(CORNER_OUT)/$*/summary.txt; test $$? -le 1
	$(DUMP) $< $* $(CORNER_OUT)/$*/trace $(CORNER_OUT)/$*/tables
	cat $(CORNER_OUT)/$*/trace/f*_output.txt > $(CORNER_OUT)/$*.output
	cp $$(ls $(CORNER_OUT)/$*/trace/f*_frame.txt | sort -V | tail -n 1) $(CORNER_OUT)/$*/frame.txt
	rm -rf $(CORNER_OUT)/$*/trace
	touch $@

# Before-and-after table of two runs of both corner targets, BEFORE and AFTER being their
# build/model folders
report-corners-table:
	@test -n "$(BEFORE)" && test -n "$(AFTER)" || { echo "usage: make report-corners-table BEFORE=dir AFTER=dir"; exit 2; }
	@for run in $(BEFORE) $(AFTER); do for key in corners corners_reduced; do \
	  test -s $$run/report_$$key/cases.tsv || { echo "no summary in $$run/report_$$key"; exit 1; }; done; done
	@{ echo "# Register-corner accuracy"; echo; \
	  echo "Generated by \`make -C model report-corners-table\` from two runs of \`make -C model report-corners\` and" \
	    "\`make -C model report-corners-reduced\`. Before: $$(cat $(BEFORE)/report_corners/state.txt)." \
	    "After: $$(cat $(AFTER)/report_corners/state.txt). A pixel is within when its Y and its pair's Cb and Cr" \
	    "are each within one 10-bit code of the rounded reference, and a case is met at 99% with the roll-off" \
	    "bound, the sweep and the R1 and R2 checks where they apply. Same as twin says whether the model's" \
	    "codes of every frame equal those of the case's reset twin. Slope is the tone slope of the last frame" \
	    "in the after run (1024 is 1.0). A case missing from a run is marked not run."; \
	  for key in corners corners_reduced; do \
	    echo; echo "## $$key.txt"; echo; \
	    echo "| Case | Raster | Before | Before met | After | After met | After worst | Same as twin | Slope | Listed miss |"; \
	    echo "|---|---|---|---|---|---|---|---|---|---|"; \
	    sed 's/#.*//' ../tests/cases/$$key.txt | awk -F'\t' -v before=$(BEFORE)/report_$$key/cases.tsv \
	      -v after=$(AFTER)/report_$$key/cases.tsv ' \
	      BEGIN { while ((getline line < before) > 0) { split(line, f, "\t"); b[f[1]] = line } \
	              while ((getline line < after) > 0) { split(line, f, "\t"); a[f[1]] = line } } \
	      { split($$0, words, " "); name = words[1]; if (name == "") next; \
	        split(a[name], x, "\t"); split(b[name], y, "\t"); \
	        raster = (name in a) ? x[2] : y[2]; \
	        before_share = (name in b) ? y[3] : "not run"; before_met = (name in b) ? y[5] : ""; \
	        after_share = (name in a) ? x[3] : "not run"; after_met = (name in a) ? x[5] : ""; \
	        same = x[6] == "twin" ? "reset" : x[6]; \
	        printf "| %s | %s | %s | %s | %s | %s | %s | %s | %s | %s |\n", name, raster, before_share, before_met, \
	          after_share, after_met, x[4], same, x[7], x[8] }'; \
	  done; } > REPORT_CORNERS.md
	@echo "wrote model/REPORT_CORNERS.md"

# Ramp case sets
# Both lists come from ramp_sets.py, and a list that differs from its output fails. The sweep
# may be tuned on. The held-out set is run only once the fix of the horizontal residual is
# frozen, and its steepest range table is the one that the upload rule of the tree accepts.
RAMP_SETS := python3 ../tools/cases/ramp_sets.py
SET_REPORT := python3 case_set_report.py
STEEPEST_SIGMA := 0.5

.PHONY: report-sweep report-heldout ramp-sets-check

report-sweep: $(REPORT) $(DUMP)
	$(RAMP_SETS) sweep --check
	@start=$$(date +%s); status=0; \
	$(MAKE) corner-run CORNER_KEY=sweep || status=1; \
	$(SET_REPORT) --key sweep --list ../tests/cases/sweep.txt --run $(BUILD_DIR)/report_sweep \
	  --command "make -C model report-sweep" --jobs $(CORNERS_JOBS) --seconds $$(($$(date +%s) - start)) \
	  --out REPORT_SWEEP.md || status=1; \
	exit $$status

report-heldout: $(REPORT) $(DUMP)
	$(RAMP_SETS) heldout --check
	gain=$$($(GENERATE) --steepest-range $(STEEPEST_SIGMA)) && echo $$gain > $(BUILD_DIR)/heldout_steepest.txt && \
	sed "s/range_a=steepest range_sigma=$(STEEPEST_SIGMA)\( \|$$\)/range_a=$$gain range_sigma=$(STEEPEST_SIGMA)\1/" \
	  ../tests/cases/heldout.txt > $(BUILD_DIR)/heldout.txt
	@! sed 's/#.*//' $(BUILD_DIR)/heldout.txt | grep -n '=steepest' || { echo "FAIL a steepest range table is left in $(BUILD_DIR)/heldout.txt"; exit 1; }
	@start=$$(date +%s); status=0; gain=$$(cat $(BUILD_DIR)/heldout_steepest.txt); \
	$(MAKE) corner-run CORNER_KEY=heldout CORNER_LIST=$(BUILD_DIR)/heldout.txt || status=1; \
	$(SET_REPORT) --key heldout --list ../tests/cases/heldout.txt --run $(BUILD_DIR)/report_heldout \
	  --command "make -C model report-heldout" --jobs $(CORNERS_JOBS) --seconds $$(($$(date +%s) - start)) \
	  --note "The steepest range table is a = $$gain at sigma $(STEEPEST_SIGMA) stop, from gen_tables.py --steepest-range." \
	  --out REPORT_HELDOUT.md || status=1; \
	exit $$status

# Each list with one changed line, and a case list holding a held-out width, must fail the
# check, and the report must refuse a summary line that it cannot read
ramp-sets-check:
	$(RAMP_SETS) all --check
	@lists=$(BUILD_DIR)/ramp_lists; for fault in sweep heldout clash; do \
	  rm -rf $$lists && mkdir -p $$lists && cp ../tests/cases/*.txt $$lists/ && \
	  case $$fault in \
	    sweep) sed -i '0,/high=700/s//high=701/' $$lists/sweep.txt ;; \
	    heldout) sed -i '0,/hlg=1/s//hlg=0/' $$lists/heldout.txt ;; \
	    clash) awk '$$1 ~ /^h001_/ { print "clash grey_ramp", $$3, 16 }' $$lists/heldout.txt >> $$lists/cases.txt ;; \
	  esac; \
	  if $(RAMP_SETS) all --check --lists $$lists; then echo "FAIL ramp_sets.py --check passed the $$fault fault"; exit 1; fi; \
	  echo "ramp_sets.py --check failed on the $$fault fault, as it must"; \
	done
	@run=$(BUILD_DIR)/set_report_bad; rm -rf $$run && mkdir -p $$run && echo test > $$run/state.txt && \
	printf 'grey_w256_full_pq\t256 x 16\t99.5\t1\tmet\ttwin\t1024\t\n' > $$run/cases.tsv && \
	if $(SET_REPORT) --key sweep --list ../tests/cases/sweep.txt --run $$run --command test --jobs 1 --seconds 0 \
	  --out $$run/REPORT.md; then echo "FAIL case_set_report.py read a share without its percent sign"; exit 1; fi; \
	echo "case_set_report.py failed on an unparsed summary line, as it must"
