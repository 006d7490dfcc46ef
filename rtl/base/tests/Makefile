# Base-layer unit testbench against the bit-exact model
ROOT := $(abspath ../../..)
BUILD_DIR ?= $(ROOT)/build/base/tests
MODEL_BUILD := $(BUILD_DIR)/model
TABLE_DIR := $(ROOT)/rtl/tables

SOURCES := $(ROOT)/rtl/common/itm_pkg.sv $(ROOT)/rtl/clock/cdc_sync.sv \
  $(addprefix $(ROOT)/rtl/base/,base_pkg.sv base_request_crossing.sv base_recursion.sv \
    base_horizontal.sv base_vertical.sv base_writer.sv base_reader.sv base_upsample.sv base_layer.sv) \
  base_layer_wrap.sv

VERILATOR_FLAGS := --cc --exe --build -j 2 -O2 -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model"

.PHONY: all run check-fails

all: run check-fails

$(MODEL_BUILD)/libitm_model.a: $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h)
	$(MAKE) -C $(ROOT)/model BUILD_DIR=$(MODEL_BUILD) $@

$(BUILD_DIR)/sim/Vbase_layer_wrap: $(SOURCES) tb_base.cpp $(MODEL_BUILD)/libitm_model.a
	verilator $(VERILATOR_FLAGS) -GTABLE_DIR='"$(TABLE_DIR)"' --top-module base_layer_wrap \
	  -Mdir $(BUILD_DIR)/sim $(SOURCES) tb_base.cpp $(MODEL_BUILD)/libitm_model.a

run: $(BUILD_DIR)/sim/Vbase_layer_wrap
	$(BUILD_DIR)/sim/Vbase_layer_wrap $(CASE)

# Passes only when the testbench catches a model table moved by one code
check-fails: $(BUILD_DIR)/sim/Vbase_layer_wrap
	! $(BUILD_DIR)/sim/Vbase_layer_wrap texture_offset_clock --corrupt-model-table
