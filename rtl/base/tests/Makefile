# Base-layer unit testbench against the bit-exact model
ROOT := $(abspath ../../..)
BUILD_DIR ?= $(ROOT)/build/base/tests
MODEL_BUILD := $(BUILD_DIR)/model
TABLE_DIR := $(ROOT)/rtl/tables

UNIT_FILES := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/base/files.f))
SOURCES := $(UNIT_FILES) base_layer_wrap.sv

VERILATOR_FLAGS := --cc --exe --build -j 2 -O2 -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model"

.PHONY: all run full check-fails equiv equiv-fails four-state coverage ooc

all: equiv equiv-fails run check-fails four-state

$(MODEL_BUILD)/libitm_model.a: $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h)
	$(MAKE) -C $(ROOT)/model BUILD_DIR=$(MODEL_BUILD) $@

$(BUILD_DIR)/sim/Vbase_layer_wrap: $(SOURCES) tb_base.cpp $(MODEL_BUILD)/libitm_model.a
	verilator $(VERILATOR_FLAGS) -GTABLE_DIR='"$(TABLE_DIR)"' --top-module base_layer_wrap \
	  -Mdir $(BUILD_DIR)/sim $(SOURCES) tb_base.cpp $(MODEL_BUILD)/libitm_model.a

run: $(BUILD_DIR)/sim/Vbase_layer_wrap
	$(BUILD_DIR)/sim/Vbase_layer_wrap $(CASE)

# Three full-size frames with port waits up to 26 us, run outside CI
full: $(BUILD_DIR)/sim/Vbase_layer_wrap
	$(BUILD_DIR)/sim/Vbase_layer_wrap full_size

# Passes only when the testbench catches a model table moved by one code
check-fails: $(BUILD_DIR)/sim/Vbase_layer_wrap
	! $(BUILD_DIR)/sim/Vbase_layer_wrap texture_offset_clock --corrupt-model-table
	@echo "check-fails: the testbench caught the planted table fault"

# Carry-cell loop adder proved equal to its behavioural form
equiv:
	yosys -q equiv.ys

# Passes only when the proof fails on a loop adder with its select inputs swapped
equiv-fails:
	mkdir -p $(BUILD_DIR)/equiv_bad
	sed "s/16'h569A),/16'h596A),/" ../base_loop_adder.sv > $(BUILD_DIR)/equiv_bad/base_loop_adder.sv
	grep -q "16'h596A" $(BUILD_DIR)/equiv_bad/base_loop_adder.sv
	sed "s#\.\./base_loop_adder.sv#$(BUILD_DIR)/equiv_bad/base_loop_adder.sv#" equiv.ys > $(BUILD_DIR)/equiv_bad/equiv.ys
	! yosys -q $(BUILD_DIR)/equiv_bad/equiv.ys > $(BUILD_DIR)/equiv_bad/yosys.log 2>&1
	@echo "equiv-fails: the proof caught the planted select swap"

# Line coverage of the unit over every case
coverage: $(MODEL_BUILD)/libitm_model.a
	verilator $(VERILATOR_FLAGS) --coverage-line -GTABLE_DIR='"$(TABLE_DIR)"' --top-module base_layer_wrap \
	  -Mdir $(BUILD_DIR)/coverage $(SOURCES) tb_base.cpp $(MODEL_BUILD)/libitm_model.a
	cd $(BUILD_DIR)/coverage && ./Vbase_layer_wrap
	verilator_coverage --annotate-min 1 --annotate $(BUILD_DIR)/coverage/annotated $(BUILD_DIR)/coverage/coverage.dat

# Icarus run with no unknown control output after reset
four-state:
	mkdir -p $(BUILD_DIR)/icarus
	cd $(ROOT) && iverilog -g2012 -o $(BUILD_DIR)/icarus/tb_base_x.vvp -s tb_base_x \
	  $(UNIT_FILES) $(CURDIR)/tb_base_x.sv
	cd $(ROOT) && vvp -n $(BUILD_DIR)/icarus/tb_base_x.vvp

# Out-of-context place and route of the unit with the loop on its own line, run outside CI
OOC := $(ROOT)/build/base/ooc
SEED ?= 1

ooc:
	mkdir -p $(OOC)
	cd $(ROOT) && TOP=base_layer FILES=rtl/base/files.f OUT=$(OOC) yosys -q -l $(OOC)/yosys.log -c flow/synth.tcl
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(OOC)/base_layer.json --out-of-context \
	  --placer static --seed $(SEED) --sdc $(ROOT)/rtl/base/ooc.sdc --report $(OOC)/report.json \
	  --detailed-timing-report -l $(OOC)/nextpnr.log -q
	grep -E "Max frequency" $(OOC)/nextpnr.log | tail -n 2
	python3 loop_slack.py $(OOC)/report.json --period 10.1
