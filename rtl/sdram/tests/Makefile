# Unit tests of the SDRAM controller
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/sdram/tests

SOURCES := \
  $(ROOT)/rtl/common/itm_pkg.sv \
  $(ROOT)/rtl/sdram/sdram_pkg.sv \
  $(ROOT)/rtl/io/io_output_reg.sv \
  $(ROOT)/rtl/io/io_bidir_reg.sv \
  $(ROOT)/rtl/io/io_clock_out.sv \
  $(ROOT)/rtl/sdram/sdram_timer.sv \
  $(ROOT)/rtl/sdram/sdram_arbiter.sv \
  $(ROOT)/rtl/sdram/sdram_engine.sv \
  $(ROOT)/rtl/sdram/sdram_phy.sv \
  $(ROOT)/rtl/sdram/sdram_regs.sv \
  $(ROOT)/rtl/sdram/sdram_ctrl.sv \
  sdram_model.sv \
  tb_sdram.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -I. --top-module tb_sdram

# Builds: the normal one, a tight deadline, and two broken set-ups that must fail
default_FLAGS :=
tight_FLAGS   := -GTEST_DEADLINE=1500
slow_FLAGS    := -GMODEL_EXTRA=1
early_FLAGS   := -GMODEL_DELAY=3000

.PHONY: test check-fails lint levels levels-fails clean

# A pipe hides the exit status of the testbench, so the log must end with its PASS line.
test: $(BUILD)/default/tb_sdram $(BUILD)/tight/tb_sdram
	$(BUILD)/default/tb_sdram > $(BUILD)/default.log 2>&1; grep -v '^-' $(BUILD)/default.log
	grep -q "^tb_sdram: PASS" $(BUILD)/default.log
	$(BUILD)/tight/tb_sdram > $(BUILD)/tight.log 2>&1; grep -v '^-' $(BUILD)/tight.log
	grep -q "^tb_sdram: PASS" $(BUILD)/tight.log

# The model's timing check and the data comparison must each catch a fault.
check-fails: $(BUILD)/slow/tb_sdram $(BUILD)/early/tb_sdram
	! $(BUILD)/slow/tb_sdram > $(BUILD)/slow.log 2>&1
	grep -q "tRCD" $(BUILD)/slow.log
	! $(BUILD)/early/tb_sdram > $(BUILD)/early.log 2>&1
	grep -q "read" $(BUILD)/early.log
	@echo "check-fails: both broken set-ups were caught"

# LUT levels of the arbiter and the register file in a flat netlist of the device
# (make -C flow synth), deepest path listed first
NETLIST ?= $(ROOT)/build/flow/synth/itm_top.json
LEVELS  := $(ROOT)/rtl/sdram/timing/levels.py $(NETLIST) --top itm_top --show 3

levels:
	python3 $(LEVELS) --source rtl/sdram/sdram_arbiter.sv --limit 5
	python3 $(LEVELS) --source rtl/sdram/sdram_regs.sv --limit 7

# A limit below the arbiter's depth and a source with no flip-flops must both fail.
levels-fails:
	mkdir -p $(BUILD)
	! python3 $(LEVELS) --source rtl/sdram/sdram_arbiter.sv --limit 2 > $(BUILD)/levels_tight.log 2>&1
	grep -q "deeper than 2" $(BUILD)/levels_tight.log
	! python3 $(LEVELS) --source rtl/sdram/no_such_file.sv > $(BUILD)/levels_missing.log 2>&1
	grep -q "no flip-flop" $(BUILD)/levels_missing.log
	@echo "levels-fails: both bad runs were caught"

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module sdram_ctrl $(filter-out %model.sv %tb_sdram.sv,$(SOURCES))

$(BUILD)/%/tb_sdram: $(SOURCES) tb_sdram_cases.svh
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) $($*_FLAGS) -Mdir $(BUILD)/$* -o tb_sdram $(SOURCES) > $(BUILD)/$*.build.log 2>&1 \
	  || { tail -20 $(BUILD)/$*.build.log; exit 1; }

clean:
	rm -rf $(BUILD)
