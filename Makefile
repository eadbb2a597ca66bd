# ==============================================================================
# Makefile : npusch_rx build, test, layout and sign-off targets
# ==============================================================================

SIGNOFF_CONFIG := signoff/npusch_rx.toml
SIGNOFF_OUT    := build/signoff
PYTHON         ?= python3

.PHONY: all cases model-test unit bench ci signoff

all: route

include flow/flow.mk
include tools/views.mk
include tools/xcheck.mk
include scripts/checks.mk
include eco/eco.mk

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m pytest -q tests/model

# ------------------------------------------------------------------------------
# Unit testbenches
# ------------------------------------------------------------------------------
# Every folder of UNIT_ROOT holds a bench and its run.sh, which exits 0 only
# on its pass line. All benches run before the verdict.
UNIT_ROOT  ?= tests/unit
UNIT_BUILD ?= build/unit

unit:
	@mkdir -p $(UNIT_BUILD)
	@failed=0; \
	for bench in $$(ls -d $(UNIT_ROOT)/*/ | sort); do \
	    name=$$(basename $$bench); \
	    if timeout 900 bash $$bench/run.sh $(abspath $(UNIT_BUILD))/$$name > $(UNIT_BUILD)/$$name.log 2>&1; then \
	        echo "unit: $$name passed"; \
	    else \
	        tail -5 $(UNIT_BUILD)/$$name.log; echo "unit: $$name FAILED"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The testbench, its coverage and its mutants, judged by the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

# The test command of the README: the model, the testbench, the flow at full
# size through routing with its checks, the early sign-off on the placed
# design and the equivalence of the last netlist with the RTL
ci: model-test bench xcheck place check_floorplan early route route_check equivalence

# Every level from a clean checkout to GDS, the sign-off command whole, and
# the project's own checks of what it does not measure
signoff: route route_check check_clock_tree checks
	signoff run $(SIGNOFF_CONFIG) -j 8
