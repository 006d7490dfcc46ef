# Pin table checks and LPF generation

PYTHON ?= python3
BUILD  ?= ../build/flow

.PHONY: check check-table check-bad lpf

check: check-table check-bad

check-table:
	$(PYTHON) check_pins.py pins.csv

# Every bad table must fail, and for the reason listed beside it
check-bad: | $(BUILD)
	@status=0; \
	for table in tests/bad_*.csv; do \
	  name=$$(basename $$table); \
	  reason=$$(awk -F'\t' -v n=$$name '$$1 == n { print $$2 }' tests/expected.tsv); \
	  if [ -z "$$reason" ]; then echo "check-bad: $$name has no expected reason"; status=1; continue; fi; \
	  if $(PYTHON) check_pins.py $$table > $(BUILD)/$$name.log 2>&1; then \
	    echo "check-bad: $$name passed the check"; status=1; \
	  elif ! grep -qF "$$reason" $(BUILD)/$$name.log; then \
	    echo "check-bad: $$name failed without \"$$reason\""; status=1; \
	  else \
	    echo "check-bad: $$name rejected ($$reason)"; \
	  fi; \
	done; \
	exit $$status

lpf: $(BUILD)/itm.lpf

$(BUILD)/itm.lpf: pins.csv gen_lpf.py | $(BUILD)
	$(PYTHON) gen_lpf.py pins.csv $@

$(BUILD):
	mkdir -p $@
