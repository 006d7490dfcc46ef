# Base-layer unit testbench against the bit-exact model
ROOT := $(abspath ../../..)
BUILD_DIR ?= $(ROOT)/build/base/tests
MODEL_BUILD := $(BUILD_DIR)/model
TABLE_DIR := $(ROOT)/rtl/tables
HORIZONTAL_DIR := $(ROOT)/rtl/base/tables
PARAMETERS := -GTABLE_DIR='"$(TABLE_DIR)"' -GHORIZONTAL_DIR='"$(HORIZONTAL_DIR)"'

UNIT_FILES := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/rtl/base/files.f))
SOURCES := $(UNIT_FILES) base_layer_wrap.sv

VERILATOR_FLAGS := --cc --exe --build -j 2 -O2 -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model"

.PHONY: all tables tables-fails run full check-fails property-fails slot-fails equiv equiv-fails four-state coverage ooc

all: tables tables-fails equiv equiv-fails run check-fails property-fails slot-fails four-state

# Horizontal tables up to date with phi_default, which must meet the upload rules
tables:
	cd $(ROOT) && python3 rtl/base/horizontal_table.py --check

# Passes only when the generator refuses a default table with phi(0) = 1
tables-fails:
	mkdir -p $(BUILD_DIR)/tables_bad
	awk '!/^\/\// { n++ } { print (n == 1025 ? "001" : $$0) }' $(TABLE_DIR)/phi_default.hex \
	  > $(BUILD_DIR)/tables_bad/phi_default.hex
	! python3 ../horizontal_table.py --source $(BUILD_DIR)/tables_bad/phi_default.hex \
	  --out $(BUILD_DIR)/tables_bad > $(BUILD_DIR)/tables_bad/check.log 2>&1
	grep -q "entry 1024: abs(phi) 1 above 8 abs(d) - 1" $(BUILD_DIR)/tables_bad/check.log
	@echo "tables-fails: the generator refused phi(0) = 1"

$(MODEL_BUILD)/libitm_model.a: $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h)
	$(MAKE) -C $(ROOT)/model BUILD_DIR=$(MODEL_BUILD) $@

$(BUILD_DIR)/sim/Vbase_layer_wrap: $(SOURCES) tb_base.cpp $(MODEL_BUILD)/libitm_model.a $(HORIZONTAL_DIR)/phi_fine.hex $(HORIZONTAL_DIR)/phi_coarse.hex
	verilator $(VERILATOR_FLAGS) $(PARAMETERS) --top-module base_layer_wrap \
	  -Mdir $(BUILD_DIR)/sim $(SOURCES) tb_base.cpp $(MODEL_BUILD)/libitm_model.a

run: $(BUILD_DIR)/sim/Vbase_layer_wrap
	$(BUILD_DIR)/sim/Vbase_layer_wrap $(CASE)

# Three full-size frames with port waits up to 26 us, run outside CI
full: $(BUILD_DIR)/sim/Vbase_layer_wrap
	$(BUILD_DIR)/sim/Vbase_layer_wrap full_size

# Passes only when the testbench catches a model table entry moved by one loop step
check-fails: $(BUILD_DIR)/sim/Vbase_layer_wrap
	! $(BUILD_DIR)/sim/Vbase_layer_wrap texture_offset_clock --corrupt-model-table
	@echo "check-fails: the testbench caught the planted table fault"

# Passes only when each property check fails on a table it was written against, with the
# RTL still equal to the model: a table that holds phi(1) at one loop step leaves the flat
# area off its block means, and one contracted in every pass locks the ramp residual at 0
property-fails: $(BUILD_DIR)/sim/Vbase_layer_wrap
	! $(BUILD_DIR)/sim/Vbase_layer_wrap flat_after_edge --plant-table steps > $(BUILD_DIR)/plant_steps.log
	grep -q "of: flat word is the block mean" $(BUILD_DIR)/plant_steps.log
	test "$$(grep -c " of: " $(BUILD_DIR)/plant_steps.log)" = 1
	! $(BUILD_DIR)/sim/Vbase_layer_wrap vertical_ramp --plant-table floor > $(BUILD_DIR)/plant_floor.log
	grep -q "of: ramp residual near 3r" $(BUILD_DIR)/plant_floor.log
	test "$$(grep -c " of: " $(BUILD_DIR)/plant_floor.log)" = 1
	@echo "property-fails: both property checks caught their planted tables"

# Passes only when the write-slot assertion stops a copy of the unit whose copy writes may
# be loaded in the clock after the last sample of a line enters the loop, whose read they
# would clear
SLOT_BAD := $(BUILD_DIR)/slot_bad

slot-fails: $(MODEL_BUILD)/libitm_model.a
	mkdir -p $(SLOT_BAD)/rtl
	sed "s/copy_slot <= !pair_active \&\& !sample_valid;/copy_slot <= !pair_active;/" \
	  $(ROOT)/rtl/base/base_horizontal.sv > $(SLOT_BAD)/rtl/base_horizontal.sv
	grep -q "copy_slot <= !pair_active;" $(SLOT_BAD)/rtl/base_horizontal.sv
	verilator $(VERILATOR_FLAGS) $(PARAMETERS) --top-module base_layer_wrap -Mdir $(SLOT_BAD)/sim \
	  $(subst $(ROOT)/rtl/base/base_horizontal.sv,$(SLOT_BAD)/rtl/base_horizontal.sv,$(SOURCES)) \
	  tb_base.cpp $(MODEL_BUILD)/libitm_model.a > $(SLOT_BAD)/build.log 2>&1
	! $(SLOT_BAD)/sim/Vbase_layer_wrap table_swap > $(SLOT_BAD)/run.log 2>&1
	grep -q "base_recursion: table write on a needed loop read" $(SLOT_BAD)/run.log
	@echo "slot-fails: the write-slot assertion stopped the planted slot fault"

# Carry-cell loop adder and weight product proved equal to their behavioural forms
equiv:
	yosys -q equiv.ys
	yosys -q equiv_product.ys

# Passes only when each proof fails, on a loop adder with its select inputs swapped and
# on a weight product with one LUT entry moved
equiv-fails:
	mkdir -p $(BUILD_DIR)/equiv_bad
	sed "s/16'h569A),/16'h596A),/" ../base_loop_adder.sv > $(BUILD_DIR)/equiv_bad/base_loop_adder.sv
	grep -q "16'h596A" $(BUILD_DIR)/equiv_bad/base_loop_adder.sv
	sed "s#\.\./base_loop_adder.sv#$(BUILD_DIR)/equiv_bad/base_loop_adder.sv#" equiv.ys > $(BUILD_DIR)/equiv_bad/equiv.ys
	! yosys -q $(BUILD_DIR)/equiv_bad/equiv.ys > $(BUILD_DIR)/equiv_bad/yosys.log 2>&1
	@echo "equiv-fails: the proof caught the planted select swap"
	sed "s/16'h7888/16'h7988/g" ../base_weight_product.sv > $(BUILD_DIR)/equiv_bad/base_weight_product.sv
	grep -q "16'h7988" $(BUILD_DIR)/equiv_bad/base_weight_product.sv
	sed "s#\.\./base_weight_product.sv#$(BUILD_DIR)/equiv_bad/base_weight_product.sv#" equiv_product.ys \
	  > $(BUILD_DIR)/equiv_bad/equiv_product.ys
	! yosys -q $(BUILD_DIR)/equiv_bad/equiv_product.ys > $(BUILD_DIR)/equiv_bad/yosys_product.log 2>&1
	@echo "equiv-fails: the proof caught the planted product term"

# Line coverage of the unit over every case
coverage: $(MODEL_BUILD)/libitm_model.a
	verilator $(VERILATOR_FLAGS) --coverage-line $(PARAMETERS) --top-module base_layer_wrap \
	  -Mdir $(BUILD_DIR)/coverage $(SOURCES) tb_base.cpp $(MODEL_BUILD)/libitm_model.a
	cd $(BUILD_DIR)/coverage && ./Vbase_layer_wrap
	verilator_coverage --annotate-min 1 --annotate $(BUILD_DIR)/coverage/annotated $(BUILD_DIR)/coverage/coverage.dat

# Icarus run with no unknown control output after reset
four-state:
	mkdir -p $(BUILD_DIR)/icarus
	cd $(ROOT) && iverilog -g2012 -o $(BUILD_DIR)/icarus/tb_base_x.vvp -s tb_base_x \
	  $(UNIT_FILES) $(CURDIR)/tb_base_x.sv
	cd $(ROOT) && vvp -n $(BUILD_DIR)/icarus/tb_base_x.vvp

# Out-of-context place and route of the unit with the loop on its own line, run outside CI.
# The static placer stopped converging once the unit had 13 block RAMs (RAM overlap still
# 15% after 10,000 iterations), so this uses the heap placer like the flow's ooc target.
SEED ?= 1
OOC := $(ROOT)/build/base/ooc
OOC_SEED := $(OOC)/seed$(SEED)

# One synthesis serves every seed, so seeds may run side by side once it is made.
$(OOC)/base_layer.json: $(UNIT_FILES) $(HORIZONTAL_DIR)/phi_fine.hex $(HORIZONTAL_DIR)/phi_coarse.hex
	mkdir -p $(OOC)
	cd $(ROOT) && TOP=base_layer FILES=rtl/base/files.f OUT=$(OOC) yosys -q -l $(OOC)/yosys.log -c flow/synth.tcl
	python3 $(ROOT)/flow/carry_chains.py $(OOC)/base_layer.yosys.json $@ --top base_layer \
	  --report $(OOC)/carry_chains.txt

ooc: $(OOC)/base_layer.json
	mkdir -p $(OOC_SEED)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(OOC)/base_layer.json --out-of-context \
	  --placer heap --seed $(SEED) --sdc $(ROOT)/rtl/base/ooc.sdc --report $(OOC_SEED)/report.json \
	  --detailed-timing-report -l $(OOC_SEED)/nextpnr.log -q
	grep -E "Max frequency" $(OOC_SEED)/nextpnr.log | tail -n 2
	python3 loop_slack.py $(OOC_SEED)/report.json --period 10.1
