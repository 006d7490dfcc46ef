# Top-level testbench of itm_top
ROOT      := $(abspath ..)
BUILD_DIR ?= $(ROOT)/build/tb
JOBS      ?= 4
MODEL_DIR := $(BUILD_DIR)/model

# SOURCE=head builds the RTL, tables and model of a commit (COMMIT, the last one unless
# given), extracted into the build folder, so that files being edited in the checkout do
# not enter the run
COMMIT ?= HEAD
ifeq ($(SOURCE),head)
SOURCE_ROOT := $(BUILD_DIR)/head
$(shell rm -rf $(SOURCE_ROOT) && mkdir -p $(SOURCE_ROOT) && git -C $(ROOT) archive $(COMMIT) rtl model tools/tables | tar -x -C $(SOURCE_ROOT))
else
SOURCE_ROOT := $(ROOT)
endif

RTL_FILES := $(addprefix $(SOURCE_ROOT)/,$(shell grep -v '^\s*\#' $(SOURCE_ROOT)/rtl/top/files.f))
TB_FILES  := tb_dpi.sv sdram_model.sv usb_bridge.sv tb_top.sv
CPP_FILES := tb_dpi.cpp video_model.cpp host_model.cpp
HEADERS   := video_model.h host_model.h tb_tests.svh

# Tables that the scenarios upload, written by the generator into the build folder,
# where the binaries look for them (tables/ beside their own folders)
TABLE_OUT := $(BUILD_DIR)/tables
GENERATOR := $(SOURCE_ROOT)/tools/tables/gen_tables.py
GENERATED := $(addprefix $(TABLE_OUT)/,range_steep.hex range_flat.hex curve_steep.hex curve_flat.hex)

MODEL_LIBRARY := $(MODEL_DIR)/libitm_model.a
MODEL_OBJECTS := $(MODEL_DIR)/patterns.o $(MODEL_DIR)/reference.o

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
  -j $(JOBS) -CFLAGS "-O1 -std=c++17 -I$(SOURCE_ROOT)/model" \
  +define+TABLE_DIR=\"$(SOURCE_ROOT)/rtl/tables\" $(SOURCE_ROOT)/rtl/top/lint.vlt

# Variants: the PLL phase of the processing clock, and line coverage
BINARY_0 := $(BUILD_DIR)/phase0/Vtb_top
BINARY_1 := $(BUILD_DIR)/phase1/Vtb_top
BINARY_COVERAGE := $(BUILD_DIR)/coverage/Vtb_top

.PHONY: all binaries test full coverage model clean phase-planted release-1.2-loop init-wait

all: $(BINARY_0) $(BINARY_1)

$(MODEL_LIBRARY) $(MODEL_OBJECTS): $(wildcard $(SOURCE_ROOT)/model/*.cpp $(SOURCE_ROOT)/model/*.h)
	$(MAKE) -C $(SOURCE_ROOT)/model BUILD_DIR=$(MODEL_DIR) $(MODEL_LIBRARY) $(MODEL_OBJECTS)

define verilate
	verilator $(VERILATOR_FLAGS) $(2) -Mdir $(dir $(1)) -o Vtb_top \
	  $(RTL_FILES) $(TB_FILES) $(CPP_FILES) $(MODEL_OBJECTS) $(MODEL_LIBRARY)
endef

range_steep_OPTIONS := --phi 0.875 0.5
range_flat_OPTIONS  := --phi 0.5 1.5
curve_steep_OPTIONS := --curve 2.0
curve_flat_OPTIONS  := --curve 0.5

$(TABLE_OUT)/%.hex: $(GENERATOR)
	mkdir -p $(TABLE_OUT)
	python3 $(GENERATOR) $($*_OPTIONS) --out $@

$(BINARY_0): $(TB_FILES) $(CPP_FILES) $(HEADERS) $(RTL_FILES) $(MODEL_LIBRARY) | $(GENERATED)
	$(call verilate,$@,-GSIM_PROC_PHASE=0)

$(BINARY_1): $(TB_FILES) $(CPP_FILES) $(HEADERS) $(RTL_FILES) $(MODEL_LIBRARY) | $(GENERATED)
	$(call verilate,$@,-GSIM_PROC_PHASE=1)

$(BINARY_COVERAGE): $(TB_FILES) $(CPP_FILES) $(HEADERS) $(RTL_FILES) $(MODEL_LIBRARY) | $(GENERATED)
	$(call verilate,$@,-GSIM_PROC_PHASE=0 --coverage-line)

# Release 1.2 loop
# The model library again with the release 1.2 horizontal loop, linked with the objects of
# the phase 0 build, so that no second Verilator run is needed. horizontal_ramp must fail
# against it.
LOOP_DIR     := $(BUILD_DIR)/release_1_2
LOOP_LIBRARY := $(LOOP_DIR)/model/libitm_model.a
LOOP_BINARY  := $(LOOP_DIR)/Vtb_top

$(LOOP_LIBRARY): $(wildcard $(SOURCE_ROOT)/model/*.cpp $(SOURCE_ROOT)/model/*.h)
	$(MAKE) -C $(SOURCE_ROOT)/model BUILD_DIR=$(LOOP_DIR)/model \
	  CXXFLAGS="-O2 -std=c++17 -Wall -Wextra -Werror -DITM_RELEASE_1_2_LOOP" $@

$(LOOP_BINARY): $(BINARY_0) $(LOOP_LIBRARY) relink.mk
	$(MAKE) -C $(BUILD_DIR)/phase0 -f Vtb_top.mk -f $(CURDIR)/relink.mk relink RELINK_OUT=$@ \
	  VM_USER_LDLIBS="$(MODEL_OBJECTS) $(LOOP_LIBRARY)"

RUN := ./run_tests.py --build $(BUILD_DIR) --root $(SOURCE_ROOT) --jobs $(JOBS)

# The two variants build side by side with half the cores each
binaries:
	$(MAKE) -j2 JOBS=$$(( $(JOBS) / 2 > 0 ? $(JOBS) / 2 : 1 )) $(BINARY_0) $(BINARY_1)
	$(MAKE) $(LOOP_BINARY)

release-1.2-loop: $(LOOP_BINARY)
	$(RUN) --only horizontal_ramp_release_1_2_must_fail

test: binaries
	$(RUN) --set ci

full: binaries
	$(RUN) --set full

coverage: $(BINARY_COVERAGE)
	-$(RUN) --set ci --coverage
	./coverage_report.py --build $(BUILD_DIR) --root $(SOURCE_ROOT)

# Default SDRAM power-up wait
# The CI and full sets run with a power-up wait of 400 SDRAM clocks. These two builds keep
# the controller's 200 us and run sdram_miss_interrupt on each processing phase. The
# target is outside CI and the release. Its failure is a listed miss (known_misses.txt):
# the target then passes with a KNOWN MISS line, and fails once the case passes.
INIT_WAIT_BINARIES := $(BUILD_DIR)/init_wait_0/Vtb_top $(BUILD_DIR)/init_wait_1/Vtb_top

$(BUILD_DIR)/init_wait_%/Vtb_top: $(TB_FILES) $(CPP_FILES) $(HEADERS) $(RTL_FILES) $(MODEL_LIBRARY) | $(GENERATED)
	$(call verilate,$@,-GSIM_PROC_PHASE=$* +define+TB_DEFAULT_INIT_WAIT)

init-wait:
	$(MAKE) -j2 JOBS=$$(( $(JOBS) / 2 > 0 ? $(JOBS) / 2 : 1 )) $(INIT_WAIT_BINARIES)
	status=0; for phase in 0 1; do \
	  log=$(BUILD_DIR)/init_wait_$$phase/sdram_miss_interrupt.log; \
	  (cd $(SOURCE_ROOT) && timeout 3600 $(BUILD_DIR)/init_wait_$$phase/Vtb_top +test=sdram_miss_interrupt) \
	    > $$log 2>&1; code=$$?; \
	  if [ $$code = 0 ] && grep -q '^PASS sdram_miss_interrupt$$' $$log; then \
	    echo "PASS sdram_miss_interrupt, phase $$phase, 200 us power-up wait"; \
	  else \
	    echo "FAIL sdram_miss_interrupt, phase $$phase, 200 us power-up wait, exit status $$code, log $$log"; \
	    grep -E '^FAIL|check failed|error:' $$log | head -20; status=1; \
	  fi; \
	done; \
	listed=$$(grep -cE '^tb-init-wait +sdram_miss_interrupt( |$$)' $(ROOT)/known_misses.txt); \
	if [ $$status = 1 ] && [ $$listed = 1 ]; then \
	  echo "KNOWN MISS sdram_miss_interrupt with the 200 us wait (listed in known_misses.txt and the README)"; \
	elif [ $$status = 0 ] && [ $$listed = 1 ]; then \
	  echo "FAIL sdram_miss_interrupt passes with the 200 us wait but is listed as a known miss, remove the entry"; exit 1; \
	else exit $$status; fi

# Planted phase
# The copy inverts the processing phase flag, so the serializer takes pair_words on
# the vout edges that are also proc edges. serializer_load_phase must stop co_timed.
PLANT      := $(BUILD_DIR)/phase_planted
PLANT_FILE := rtl/video/ref_timing.sv

phase-planted:
	rm -rf $(PLANT) && mkdir -p $(PLANT)/tree
	tar -C $(ROOT) -c rtl model tb tools/tables | tar -x -C $(PLANT)/tree
	test "$$(grep -c 'proc_phase  <= ~phase_known | (proc_toggle != toggle_seen);' $(PLANT)/tree/$(PLANT_FILE))" = 1
	sed -i 's/proc_phase  <= ~phase_known | (proc_toggle != toggle_seen);/proc_phase  <= ~phase_known | (proc_toggle == toggle_seen);/' \
	  $(PLANT)/tree/$(PLANT_FILE)
	$(MAKE) -C $(PLANT)/tree/tb BUILD_DIR=$(PLANT)/build JOBS=$(JOBS) $(PLANT)/build/phase0/Vtb_top
	cd $(PLANT)/tree && ! $(PLANT)/build/phase0/Vtb_top +test=co_timed > $(PLANT)/co_timed.log 2>&1
	grep "serializer_load_phase" $(PLANT)/co_timed.log
	@echo "phase-planted: the inverted phase was caught"

clean:
	rm -rf $(BUILD_DIR)
