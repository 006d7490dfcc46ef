# Unit tests and out-of-context timing of the video units
ROOT      := $(abspath ../..)
BUILD_DIR ?= $(ROOT)/build/video
DATDIR    := $(shell yosys-config --datdir)
# Verilator makes its -Mdir folder but not the folders above it
$(shell mkdir -p $(BUILD_DIR))

VERILATOR := verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Itests

.PHONY: test test_decode test_decode_fault test_fifo test_fifo_fault test_lock test_lock_fault \
  test_output test_output_fault test_xcheck test_xcheck_fault test_regs test_regs_fault ooc

test: test_decode test_decode_fault test_fifo test_fifo_fault test_lock test_lock_fault \
  test_output test_output_fault test_xcheck test_xcheck_fault test_regs test_regs_fault

# Decoder
$(BUILD_DIR)/tb_vin_decode/tb: vin_decode.sv tests/tb_vin_decode.sv tests/video_source.svh \
  tests/video_check.svh
	$(VERILATOR) --top-module tb_vin_decode -Mdir $(BUILD_DIR)/tb_vin_decode -o tb \
	  $(ROOT)/rtl/common/itm_pkg.sv vin_decode.sv tests/tb_vin_decode.sv

test_decode: $(BUILD_DIR)/tb_vin_decode/tb
	$< | tee $(BUILD_DIR)/tb_vin_decode.log | grep -q "^PASS"

# The testbench must notice that correction is off.
test_decode_fault: $(BUILD_DIR)/tb_vin_decode/tb
	! $< +no_correction | grep -q "^PASS"

# Input FIFO filled to its depth and drained
FIFO_FILES := $(ROOT)/rtl/common/itm_pkg.sv $(ROOT)/rtl/clock/cdc_sync.sv vin_fifo.sv \
  tests/tb_vin_fifo.sv

$(BUILD_DIR)/tb_vin_fifo/tb: $(FIFO_FILES)
	$(VERILATOR) --top-module tb_vin_fifo -Mdir $(BUILD_DIR)/tb_vin_fifo -o tb $(FIFO_FILES)

test_fifo: $(BUILD_DIR)/tb_vin_fifo/tb
	$< | tee $(BUILD_DIR)/tb_vin_fifo.log | grep -q "^PASS"

# The testbench must notice a registered full flag that ignores this clock's write,
# which lets pairs in over unread ones.
UNPREDICTED := s/write_enable ? write_gray_next == full_gray : write_gray == full_gray/write_gray == full_gray/

$(BUILD_DIR)/tb_vin_fifo_fault/tb: $(FIFO_FILES)
	mkdir -p $(BUILD_DIR)/tb_vin_fifo_fault
	sed '$(UNPREDICTED)' vin_fifo.sv > $(BUILD_DIR)/tb_vin_fifo_fault/vin_fifo.sv
	! cmp -s vin_fifo.sv $(BUILD_DIR)/tb_vin_fifo_fault/vin_fifo.sv
	$(VERILATOR) --top-module tb_vin_fifo -Mdir $(BUILD_DIR)/tb_vin_fifo_fault -o tb \
	  $(patsubst vin_fifo.sv,$(BUILD_DIR)/tb_vin_fifo_fault/vin_fifo.sv,$(FIFO_FILES))

test_fifo_fault: $(BUILD_DIR)/tb_vin_fifo_fault/tb
	! $< | grep -q "^PASS"

# Lock state machine with FIFO and raster
LOCK_FILES := $(ROOT)/rtl/common/itm_pkg.sv $(ROOT)/rtl/clock/cdc_sync.sv \
  $(ROOT)/rtl/clock/clock_monitor.sv $(ROOT)/rtl/clock/reset_sync.sv vin_decode.sv vin_regs.sv vin_fifo.sv vin_lock.sv \
  video_input.sv proc_raster.sv tests/tb_vin_lock.sv

$(BUILD_DIR)/tb_vin_lock/tb: $(LOCK_FILES) tests/video_source.svh tests/video_check.svh
	$(VERILATOR) --top-module tb_vin_lock -Mdir $(BUILD_DIR)/tb_vin_lock -o tb $(LOCK_FILES)

test_lock: $(BUILD_DIR)/tb_vin_lock/tb
	$< | tee $(BUILD_DIR)/tb_vin_lock.log | grep -q "^PASS"

# The testbench must notice a lock state machine that ignores the line phase.
test_lock_fault: $(BUILD_DIR)/tb_vin_lock/tb
	! $< +ignore_phase | grep -q "^PASS"

# Output timing against the reference, both processing clock phases
OUTPUT_FILES := $(ROOT)/rtl/common/itm_pkg.sv ref_timing.sv proc_raster.sv video_output.sv tests/tb_video_output.sv

$(BUILD_DIR)/tb_video_output/tb: $(OUTPUT_FILES)
	$(VERILATOR) --top-module tb_video_output -Mdir $(BUILD_DIR)/tb_video_output -o tb \
	  $(OUTPUT_FILES)

test_output: $(BUILD_DIR)/tb_video_output/tb
	$< | tee $(BUILD_DIR)/tb_video_output.log | grep -q "^PASS"
	$< +phase1 | tee $(BUILD_DIR)/tb_video_output_phase1.log | grep -q "^PASS"

# The testbench must notice outputs that ignore the recorded parity.
test_output_fault: $(BUILD_DIR)/tb_video_output/tb
	! $< +no_compensation | grep -q "^PASS"

# VIN and REF register targets behind their crossings
REGS_FILES := $(ROOT)/rtl/common/itm_pkg.sv $(ROOT)/rtl/clock/cdc_sync.sv \
  $(ROOT)/rtl/clock/reset_sync.sv $(ROOT)/rtl/host/reg_cdc.sv vin_regs.sv ref_timing.sv \
  tests/tb_video_regs.sv

$(BUILD_DIR)/tb_video_regs/tb: $(REGS_FILES)
	$(VERILATOR) --top-module tb_video_regs -Mdir $(BUILD_DIR)/tb_video_regs -o tb $(REGS_FILES)

test_regs: $(BUILD_DIR)/tb_video_regs/tb
	$< | tee $(BUILD_DIR)/tb_video_regs.log | grep -q "^PASS"

# The testbench must notice a VIN register file that answers from rq_valid, a clock
# ahead of its request stage.
UNSTAGED := s/rs_valid  <= request_valid;/rs_valid  <= rq_valid;/

$(BUILD_DIR)/tb_video_regs_fault/tb: $(REGS_FILES)
	mkdir -p $(BUILD_DIR)/tb_video_regs_fault
	sed '$(UNSTAGED)' vin_regs.sv > $(BUILD_DIR)/tb_video_regs_fault/vin_regs.sv
	! cmp -s vin_regs.sv $(BUILD_DIR)/tb_video_regs_fault/vin_regs.sv
	$(VERILATOR) --top-module tb_video_regs -Mdir $(BUILD_DIR)/tb_video_regs_fault -o tb \
	  $(subst vin_regs.sv,$(BUILD_DIR)/tb_video_regs_fault/vin_regs.sv,$(REGS_FILES))

test_regs_fault: $(BUILD_DIR)/tb_video_regs_fault/tb
	! $< | grep -q "^PASS"

# Four-state run in Icarus, no unknown bit after the resets
XCHECK_FILES := $(ROOT)/rtl/common/itm_pkg.sv $(ROOT)/rtl/clock/cdc_sync.sv \
  $(ROOT)/rtl/clock/clock_monitor.sv vin_decode.sv vin_regs.sv vin_fifo.sv vin_lock.sv \
  video_input.sv ref_timing.sv proc_raster.sv video_output.sv tests/tb_video_xcheck.sv

$(BUILD_DIR)/tb_video_xcheck.vvp: $(XCHECK_FILES) tests/video_source.svh
	iverilog -g2012 -Itests -o $@ $(XCHECK_FILES)

test_xcheck: $(BUILD_DIR)/tb_video_xcheck.vvp
	vvp -n $< | tee $(BUILD_DIR)/tb_video_xcheck.log | grep -q "^PASS"

# The run must notice a planted unknown output word.
test_xcheck_fault: $(BUILD_DIR)/tb_video_xcheck.vvp
	! vvp -n $< +plant_unknown | grep -q "^PASS"

# Out-of-context place and route of one unit, clocks a third above their rates
UNIT ?= video_input
SEED ?= 1
OOC_DIR := $(BUILD_DIR)/ooc_$(UNIT)

ooc:
	mkdir -p $(OOC_DIR)
	cd $(ROOT) && yosys -q -l $(OOC_DIR)/synth.log -p "\
	  read_verilog -lib +/ecp5/cells_sim.v; \
	  read_slang -v $(DATDIR)/ecp5/cells_bb.v -f rtl/top/files.f --top $(UNIT); \
	  synth_ecp5 -nowidelut -top $(UNIT) -json $(OOC_DIR)/$(UNIT).json; \
	  tee -q -o $(OOC_DIR)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	  --seed $(SEED) --pre-pack tests/ooc_clocks.py --json $(OOC_DIR)/$(UNIT).json \
	  --report $(OOC_DIR)/report_$(SEED).json -l $(OOC_DIR)/nextpnr_$(SEED).log
