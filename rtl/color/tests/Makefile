# Unit testbenches of the colour units against the bit-exact model
ROOT := $(abspath ../../..)
BUILD_DIR ?= $(ROOT)/build/color/tests
MODEL_BUILD := $(BUILD_DIR)/model
TABLE_DIR := $(ROOT)/rtl/tables
BANK_DIR := $(ROOT)/rtl/color/tables

COMMON := $(ROOT)/rtl/common/itm_pkg.sv $(addprefix $(ROOT)/rtl/color/,color_pkg.sv color_delay.sv const_mult.sv color_rom.sv)
UNITS := linearize stats tone gamut

VERILATOR_FLAGS := --cc --exe --build -j 2 -O2 -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
  -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model -I$(CURDIR)"

PRODUCT_COEFFICIENTS := 3483 5395 152046 43690

.PHONY: all banks icarus const_mult area stats-below-limit $(UNITS)

all: banks icarus const_mult $(UNITS) stats-below-limit

banks:
	cd $(ROOT) && python3 rtl/color/split_tables.py --check

$(MODEL_BUILD)/libitm_model.a: $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h)
	$(MAKE) -C $(ROOT)/model BUILD_DIR=$(MODEL_BUILD) $@

$(UNITS): %: $(MODEL_BUILD)/libitm_model.a
	verilator $(VERILATOR_FLAGS) $(if $(filter-out stats,$@),-GTABLE_DIR='"$(TABLE_DIR)"') \
	  $(if $(filter linearize gamut,$@),-GBANK_DIR='"$(BANK_DIR)"') \
	  --top-module $@_wrap -Mdir $(BUILD_DIR)/$@ \
	  $(COMMON) $(ROOT)/rtl/color/$@.sv wrappers.sv tb_$@.cpp $(MODEL_BUILD)/libitm_model.a
	ITM_TABLE_DIR=$(TABLE_DIR) $(BUILD_DIR)/$@/V$@_wrap

# A raster one clock below the vertical blanking limit, which the assertion in stats must stop
stats-below-limit: stats
	! ITM_TABLE_DIR=$(TABLE_DIR) $(BUILD_DIR)/stats/Vstats_wrap --below-limit > $(BUILD_DIR)/stats_below_limit.log 2>&1
	grep "vertical blanking of 129 clocks, below the limit of 130" $(BUILD_DIR)/stats_below_limit.log
	@echo "stats-below-limit: the assertion stopped the short raster"

# Four-state run in Icarus
icarus:
	mkdir -p $(BUILD_DIR)
	cd $(ROOT) && iverilog -g2012 -o $(BUILD_DIR)/icarus_smoke $$(cat rtl/color/files.f) rtl/color/tests/icarus_smoke.sv
	cd $(ROOT) && vvp -n $(BUILD_DIR)/icarus_smoke | tee $(BUILD_DIR)/icarus_smoke.log
	grep -q "icarus smoke: pass" $(BUILD_DIR)/icarus_smoke.log

# Fixed-coefficient products over every 17-bit input, for coefficients of four to eight digits
const_mult:
	for coefficient in $(PRODUCT_COEFFICIENTS); do \
	  verilator $(VERILATOR_FLAGS) -GCOEF=$$coefficient --top-module const_mult_wrap \
	    -Mdir $(BUILD_DIR)/const_mult_$$coefficient $(COMMON) wrappers.sv tb_const_mult.cpp \
	    > $(BUILD_DIR)/const_mult_$$coefficient.log && \
	  $(BUILD_DIR)/const_mult_$$coefficient/Vconst_mult_wrap || exit 1; \
	done

# Cell and carry chain counts of each unit synthesized alone, outside the default target
AREA_DIR := $(BUILD_DIR)/area

area:
	mkdir -p $(AREA_DIR)
	cd $(ROOT) && for unit in $(UNITS); do \
	  UNIT=$$unit OUT=$(AREA_DIR) yosys -q -l $(AREA_DIR)/$$unit.log -c rtl/color/tests/area.tcl || exit 1; \
	done
	python3 area.py $(addprefix $(AREA_DIR)/,$(addsuffix .json,$(UNITS))) > $(AREA_DIR)/area.md
	cat $(AREA_DIR)/area.md
