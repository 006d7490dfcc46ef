# Planted-fault runs and the runner's own checks

ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/faults
PYTHON ?= python3
JOBS   ?= 1

.PHONY: run full anchors check-fails

# Every row must still find its line, equivalent and full-set rows too
anchors:
	$(PYTHON) run.py --anchors --build $(BUILD)/anchors

# CI set: every active fault whose check runs in minutes
run:
	$(PYTHON) run.py --set ci --jobs $(JOBS) --build $(BUILD)/ci

# Every active fault, place and route included
full:
	$(PYTHON) run.py --set full --jobs $(JOBS) --build $(BUILD)/full

# The runner must fail on an escaped fault, a lost anchor and a fault that does not
# build. The tables are written here, since they only exercise the runner.
SELF := $(BUILD)/self
HEADER := id,file,anchor,operator,original,faulty,check,status,note

check-fails:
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
