# Router stall analysis of a nextpnr run
PYTHON ?= python3
BUILD  ?= $(abspath ../../build/flow)
SEED   ?= 1
RUN    ?= $(BUILD)/pnr/seed$(SEED)

.PHONY: congestion progress must-fail

# Demand map of a routed design, or of one written with --no-route
congestion:
	$(PYTHON) congestion.py $(RUN)/routed.json --csv $(RUN)/congestion.csv | tee $(RUN)/congestion.txt

progress:
	$(PYTHON) router_progress.py $(wildcard $(BUILD)/pnr/seed*/nextpnr.log)

# Every script must refuse input that is not what it reads
must-fail:
	! $(PYTHON) congestion.py Makefile
	! $(PYTHON) router_progress.py Makefile
	! $(PYTHON) ripup_tally.py Makefile
	! $(PYTHON) strip_routing.py Makefile /dev/null
	! $(PYTHON) net_on_global.py Makefile /dev/null --net proc_rst --bel X3/Y46/LDCC4
