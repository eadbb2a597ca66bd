# ==============================================================================
# Makefile : npusch_rx build, test, layout and sign-off targets
# ==============================================================================

SIGNOFF_CONFIG := signoff/npusch_rx.toml
PYTHON         ?= python3

.PHONY: all cases model-test bench early ci signoff

all: place

include flow/flow.mk
include tools/xcheck.mk

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/model

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

ci: model-test bench place check_floorplan early route route_check

signoff:
	signoff run $(SIGNOFF_CONFIG)
