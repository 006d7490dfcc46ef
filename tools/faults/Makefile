# Planted-fault runs and the runner's own checks

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/faults
PYTHON ?= python3
JOBS   ?= 1

.PHONY: ci run full anchors equiv equiv-fails check-fails

# Every row must still find its line, equivalent and full-set rows too
anchors:
	$(PYTHON) run.py --anchors --build $(BUILD)/anchors

# CI set
# Faults whose checks take under a minute, one of them in the pin table. The two
# unit testbenches are the long poles, so they run side by side.
CI_SET := F003 F004 F005 F006

ci:
	$(PYTHON) run.py --only $(CI_SET) --jobs 2 --build $(BUILD)/ci

# Every active fault whose check needs no place and route
run:
	$(PYTHON) run.py --set short --jobs $(JOBS) --build $(BUILD)/short

# Every active fault, place and route included
full:
	$(PYTHON) run.py --set full --jobs $(JOBS) --build $(BUILD)/full

# Equivalent rows proved by induction. F008 to F010 rest on the arguments in their
# notes, because a two-clock induction does not reach them.
PROVED := F011 F018

equiv:
	$(PYTHON) equiv.py --only $(PROVED) --build $(BUILD)/equiv

# The proof must fail on a dropped reset whose register is read outside any reset
# state, here the decoder's line_start, which toggles line_toggle without locked.
equiv-fails:
	rm -rf $(BUILD)/equiv-self && mkdir -p $(BUILD)/equiv-self
	printf '%s\n%s\n' '$(HEADER)' \
	  "S004,rtl/video/vin_decode.sv,line_start <= 1'b0;,drop_reset,line_start   <= 1'b0;,,fourstate,active," \
	  > $(BUILD)/equiv-self/table.csv
	! $(PYTHON) equiv.py --from-head --table $(BUILD)/equiv-self/table.csv --only S004 \
	  --build $(BUILD)/equiv-self > $(BUILD)/equiv-self/equiv.out 2>&1
	grep -q "^S004 NOT PROVEN .*unproven" $(BUILD)/equiv-self/equiv.out
	@echo "equiv-fails: the proof failed on the dropped line_start reset"

# The runner must fail on an escaped fault, a lost anchor and a fault that does not
# build, and must quote the failing line of a caught fault's log, never a passing one.
# The tables are written here, since they only exercise the runner.
SELF := $(BUILD)/self
HEADER := id,file,anchor,operator,original,faulty,check,status,note

check-fails:
	$(PYTHON) test_reason.py
	rm -rf $(SELF) && mkdir -p $(SELF)
	printf '%s\n%s\n' '$(HEADER)' \
	  'S001,pins/pins.csv,reset_n,change_io_type,io_type=LVCMOS33,io_type=LVCMOS18,lint,active,' \
	  > $(SELF)/escape.csv
	! $(PYTHON) run.py --from-head --table $(SELF)/escape.csv --build $(SELF)/escape > $(SELF)/escape.log 2>&1
	grep -q "^S001 ESCAPED" $(SELF)/escape.log
	printf '%s\n%s\n' '$(HEADER)' \
	  'S002,pins/pins.csv,no_such_port,change_bank,bank=0,bank=1,pins,active,' \
	  > $(SELF)/anchor.csv
	! $(PYTHON) run.py --from-head --table $(SELF)/anchor.csv --build $(SELF)/anchor > $(SELF)/anchor.log 2>&1
	grep -q "^S002 not applied .*anchor not found" $(SELF)/anchor.log
	printf '%s\n%s\n' '$(HEADER)' \
	  'S003,rtl/top/itm_top.sv,module itm_top,swap_logic,module itm_top,module itm_top (,lint,active,' \
	  > $(SELF)/build.csv
	! $(PYTHON) run.py --from-head --table $(SELF)/build.csv --build $(SELF)/build > $(SELF)/build.log 2>&1
	grep -q "^S003 does not build" $(SELF)/build.log
	@echo "check-fails: the runner failed on each bad row"
