# ==============================================================================
# Makefile : npusch_rx build, test, layout and sign-off targets
# ==============================================================================

SIGNOFF_CONFIG := signoff/npusch_rx.toml
SIGNOFF_OUT    := build/signoff
PYTHON         ?= python3

.PHONY: all cases model-test bench ci signoff

all: route

include flow/flow.mk
include tools/views.mk
include tools/xcheck.mk
include scripts/checks.mk

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m pytest -q tests/model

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
