# Murphi models of the host link, checked with rumur

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUT    := $(ROOT)/build/host/formal
MODELS := host_link reg_cdc
LIMIT  := 300

RUMUR_FLAGS := --threads 2 --deadlock-detection off --quiet
CFLAGS      := -std=gnu11 -O2 -mcx16

# Planted bugs: model, constant flipped, invariant that must catch it
PLANT_host_link := QUEUE_OWNS_TABLE
CATCH_host_link := the live half holds one whole table
PLANT_reg_cdc   := READY_WAITS_FOR_LOW_REQUEST
CATCH_reg_cdc   := a request acts at most once
PLANT_reg_cdc_early := ACCESS_OPEN_UNTIL_ANSWER
CATCH_reg_cdc_early := rq_valid while the register file is busy

.PHONY: model planted clean
.SECONDARY:
model: $(MODELS:%=$(OUT)/%.pass)
planted: $(MODELS:%=$(OUT)/%.planted.pass) $(OUT)/reg_cdc_early.planted.pass

$(OUT)/%.c: %.m
	@mkdir -p $(OUT)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%.planted.m: %.m
	@mkdir -p $(OUT)
	sed 's/^\(  *$(PLANT_$*) : \)true;/\1false;/' $< > $@
	grep -q '^  *$(PLANT_$*) : false;' $@

# A second plant in the crossing model
$(OUT)/reg_cdc_early.planted.m: reg_cdc.m
	@mkdir -p $(OUT)
	sed 's/^\(  *$(PLANT_reg_cdc_early) : \)true;/\1false;/' $< > $@
	grep -q '^  *$(PLANT_reg_cdc_early) : false;' $@

$(OUT)/%.planted.c: $(OUT)/%.planted.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	gcc $(CFLAGS) -o $@ $< -lpthread

# A run passes only on a clean exit that reports no error
$(OUT)/%.pass: $(OUT)/%
	@rm -f $@
	@timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1; status=$$?; \
	tail -n 8 $(OUT)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(OUT)/$*.log; then \
	  echo "FAIL $* (exit $$status, log $(OUT)/$*.log)"; exit 1; fi
	@echo "PASS $*"
	@touch $@

# A planted run passes only when the checker stops on the expected property
$(OUT)/%.planted.pass: $(OUT)/%.planted
	@rm -f $@
	@timeout $(LIMIT) $< > $(OUT)/$*.planted.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -e '$(CATCH_$*)" failed' -e 'Assertion failed: .*$(CATCH_$*)$$' $(OUT)/$*.planted.log; then \
	  echo "FAIL planted $* was not caught (exit $$status)"; exit 1; fi
	@echo "PASS planted $* caught: $(CATCH_$*)"
	@touch $@

clean:
	rm -rf $(OUT)
