# Bit-exact model library, reference, report
BUILD_DIR ?= ../build/model
TABLE_DIR := $(abspath ../rtl/tables)
CXX ?= g++
CXXFLAGS ?= -O2 -g -std=c++17 -Wall -Wextra -Werror
CPPFLAGS += -DITM_TABLE_DIR='"$(TABLE_DIR)"'

LIBRARY_SOURCES := itm_model.cpp
REPORT_SOURCES := reference.cpp patterns.cpp report.cpp
HEADERS := $(wildcard *.h)

COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD -- . ../rtl/tables ../tests/cases 2>/dev/null || echo -modified)

LIBRARY := $(BUILD_DIR)/libitm_model.a
REPORT := $(BUILD_DIR)/itm_report
SELFTEST := $(BUILD_DIR)/itm_selftest
DUMP := $(BUILD_DIR)/itm_dump

.PHONY: all report report-full test clean

all: $(LIBRARY) $(REPORT) $(SELFTEST) $(DUMP)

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

$(BUILD_DIR):
	mkdir -p $@

report: $(REPORT)
	$(REPORT) --cases ../tests/cases/cases.txt --out $(BUILD_DIR)/report --commit "$(COMMIT)"

report-full: $(REPORT)
	$(REPORT) --cases ../tests/cases/full.txt --out $(BUILD_DIR)/report_full --commit "$(COMMIT)" \
	  --command "make -C model report-full"

CHECKED_CASES := bars_hlg r2_fall skin_contrast ro_sat_pq600_chroma ro_dark_edge_w5

test: $(SELFTEST) $(REPORT) $(DUMP)
	python3 ../tools/tables/gen_tables.py --check
	$(SELFTEST)
	$(REPORT) --cases ../tests/cases/cases.txt --out $(BUILD_DIR)/report --commit "$(COMMIT)"
	for name in $(CHECKED_CASES); do \
	  rm -rf $(BUILD_DIR)/trace/$$name && mkdir -p $(BUILD_DIR)/trace/$$name && \
	  $(DUMP) ../tests/cases/cases.txt $$name $(BUILD_DIR)/trace/$$name && \
	  python3 numerics_check.py $(BUILD_DIR)/trace/$$name || exit 1; \
	done
	./bad_table_test.sh $(REPORT) $(SELFTEST) $(BUILD_DIR)

clean:
	rm -rf $(BUILD_DIR)
