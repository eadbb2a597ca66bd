# ==============================================================================
# Makefile : npusch_rx build, test, layout and sign-off targets
# ==============================================================================

SIGNOFF_CONFIG := signoff/npusch_rx.toml
SIGNOFF_OUT    := build/signoff
PYTHON         ?= python3

# The model's tests run under pytest, which make installs from PyPI into a
# folder of the build, beside the machine's Python and its NumPy, so that a
# clean checkout needs no package of its own (rule below)
PYTEST_VERSION := 9.2.0
PYTEST_ENV     := build/pytest
PYTEST_READY   := $(PYTEST_ENV)/pytest-$(PYTEST_VERSION)
PYTEST         := $(CURDIR)/$(PYTEST_ENV)/bin/python -m pytest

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

# The lock lets the two branches of make ci ask for it at once
$(PYTEST_READY):
	@mkdir -p build
	flock build/pytest.lock sh -c 'test -f $@ || { rm -rf $(PYTEST_ENV) && \
	    $(PYTHON) -m venv --system-site-packages $(PYTEST_ENV) && \
	    $(PYTEST_ENV)/bin/python -m pip install --quiet --disable-pip-version-check pytest==$(PYTEST_VERSION) && \
	    touch $@; }'

model-test: | $(PYTEST_READY)
	$(PYTHON) model/gen_cases.py --check
	$(PYTEST) -q tests/model

# ------------------------------------------------------------------------------
# Unit testbenches
# ------------------------------------------------------------------------------
# Every folder of UNIT_ROOT holds a bench and its run.sh, which exits 0 only
# on its pass line. All benches run before the verdict.
UNIT_ROOT  ?= tests/unit
UNIT_BUILD ?= build/unit
UNIT_SKIP  ?=

unit:
	@mkdir -p $(UNIT_BUILD)
	@failed=0; \
	for bench in $$(ls -d $(UNIT_ROOT)/*/ | sort); do \
	    name=$$(basename $$bench); \
	    case $$name in $(if $(UNIT_SKIP),$(UNIT_SKIP),'') ) echo "unit: $$name skipped (UNIT_SKIP)"; continue;; esac; \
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

# The test command of the README, in two branches side by side. The tests
# branch runs the model's tests, the unit benches, the testbench with its
# coverage and mutants, and the four-state run, all on the RTL. The flow
# branch runs the flow at full size through routing with its checks, the
# early sign-off on the placed design, the static-net trees, the equivalence
# of the last netlist with the RTL and of release 1.2 with this synthesis,
# both late changes with their tests and equivalence, and the metal-only
# change with its spare check and its mask comparison with the base, which
# is also seen to fail on a copy with one cell moved. Only the flow branch
# touches the stage stamps. Its output is printed when both end.
CI_TESTS := model-test unit bench xcheck
CI_FLOW  := place check_floorplan early route route_check check_spares static_report equivalence equivalence_release \
            ecos $(foreach eco,$(ECOS),$(eco)_tests $(eco)_equivalence) metal_checks compare_masks_fault

.PHONY: ci ci_tests ci_flow
ci:
	@mkdir -p build
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci_flow > build/ci_flow.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory ci_tests; tests=$$?; \
	echo "ci: tests branch exit $$tests after $$(( $$(date +%s) - start )) s"; \
	wait $$flow; flow_status=$$?; \
	sed 's/^/flow: /' build/ci_flow.log; \
	echo "ci: flow branch exit $$flow_status after $$(( $$(date +%s) - start )) s"; \
	[ $$tests = 0 ] && [ $$flow_status = 0 ]

ci_tests: $(CI_TESTS)

ci_flow: $(CI_FLOW)

# ------------------------------------------------------------------------------
# Kit DRC with every rule
# ------------------------------------------------------------------------------
# The kit's deck with its extra rules and density rules on the GDS of one
# revision (REVISION=base, eco1 or eco2). Untiled, the extra rules ran for
# 3.8 hours on the 1.0 die, so this is run by hand and not by make signoff,
# and KIT_DRC_FLAGS=--disable_extra_rules leaves them out (about 100 minutes
# at two parts on the 1.2 die); kit_drc_extra below runs them on tiles side
# by side. The deck exits 1 on markers, which the count reports. Its angle
# table takes 11.5 GB on the 1.3 die: two such runs beside a sign-off run
# ran the 47 GB machine out of memory (runs/R022).
KIT_DRC       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
REVISION      ?= base
KIT_DRC_GDS   := $(if $(filter base,$(REVISION)),$(FLOW_BUILD),build/$(REVISION))/final.gds
KIT_DRC_BUILD := build/kit_drc/$(REVISION)
KIT_DRC_PARTS ?= 6
KIT_DRC_FLAGS ?=

.PHONY: kit_drc
kit_drc: $(KIT_DRC_GDS)
	@rm -rf $(KIT_DRC_BUILD)
	@mkdir -p $(KIT_DRC_BUILD)
	timeout 21600 $(PYTHON) $(KIT_DRC) --path=$(abspath $(KIT_DRC_GDS)) --topcell=$(DESIGN_TOP) $(KIT_DRC_FLAGS) \
	    --mp=$(KIT_DRC_PARTS) --run_dir=$(abspath $(KIT_DRC_BUILD))/run > $(KIT_DRC_BUILD)/drc.log 2>&1; \
	    status=$$?; [ $$status -le 1 ] || { tail -5 $(KIT_DRC_BUILD)/drc.log; echo "kit_drc: the deck stopped, exit $$status"; exit 1; }
	$(if $(filter --disable_extra_rules,$(KIT_DRC_FLAGS)),@echo "kit_drc: the extra rules were left out of this run", \
	@grep -q "DRC run for maximum ruleSet completed" $(KIT_DRC_BUILD)/run/final_$(DESIGN_TOP)_sg13g2_maximal.log \
	    || { echo "kit_drc: the extra rules did not finish"; exit 1; })
	$(PYTHON) scripts/drc_markers.py $(KIT_DRC_BUILD)/run/final_$(DESIGN_TOP)_full.lyrdb

# The extra rules on tiles: the kit's deck sg13g2_maximal.drc, unchanged, on
# KIT_DRC_TILES (columns x rows) of a copy of the GDS, each grown by a halo of
# 32 um, four at a time. A marker counts in the tile that holds its centre.
# Exits 1 on any marker and 2 on a tile that did not finish.
KIT_DRC_TILES       ?= 4x2
KIT_DRC_TILES_BUILD := build/kit_drc_tiles/$(REVISION)

.PHONY: kit_drc_extra
kit_drc_extra: $(KIT_DRC_GDS)
	@rm -rf $(KIT_DRC_TILES_BUILD)
	@mkdir -p $(KIT_DRC_TILES_BUILD)
	cp $(KIT_DRC_GDS) $(KIT_DRC_TILES_BUILD)/final.gds
	timeout 21600 $(PYTHON) scripts/kit_drc_tiles.py --gds $(KIT_DRC_TILES_BUILD)/final.gds --top $(DESIGN_TOP) \
	    --tiles $(KIT_DRC_TILES) --build $(KIT_DRC_TILES_BUILD)/tiles --slots build/kit_drc_tiles/slots

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------
# The base is judged from the flow's own folder. Each late change is a
# revision of its own, judged by the same checks on its folder, design file,
# cases and changed RTL.
SIGNOFF_FLAGS ?=
BASE_CHECKS   := route_check check_floorplan check_spares check_clock_tree check_macro_load checks xcheck equivalence_release
ECO_CHECKS    := revision_floorplan check_spares check_clock_tree check_macro_load checks xcheck
METAL_CHECKS  := compare_masks

revision_vars = REVISION_BUILD=build/$(1) CHECKS_BUILD=build/$(1)/checks DESIGN_JSON=build/$(1)/design.json \
    CASES_DIR=build/$(1)/src/tests/cases PLACED_DB=build/$(1)/final.odb XCHECK_BUILD=build/$(1)/xcheck \
    XCHECK_RUN="+test=smoke +period_ns=8 +cases=build/$(1)/src/tests/cases" \
    EQUIV_SYNTH=build/$(1)/synth.v EQUIV_RTL="$$(echo build/$(1)/src/rtl/*.sv)" \
    EQUIV_NETLIST_JOB=tools/eco_equivalence_netlist.yaml

REVISIONS     := base $(ECOS)
VERDICTS      := build/verdicts

# Spares and masks of the metal-only change against the base
.PHONY: metal_checks
metal_checks: metal
	$(MAKE) --no-print-directory check_spares compare_masks $(call revision_vars,metal)

.PHONY: revision_floorplan release $(foreach eco,$(ECOS),$(eco)_equivalence) $(foreach revision,$(REVISIONS),checks_$(revision) signoff_$(revision))

# Floorplan and scan rules on a routed revision
revision_floorplan:
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOW_BUILD)/floorplan.def --placed $(REVISION_BUILD)/final.def

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the late changes included, the
# project's own checks of what the sign-off command does not measure, and
# the sign-off command whole on each revision. A lock lets one sign-off run
# at a time and one revision's checks at a time, so that with make -j 2 the
# two lines run side by side. Each step writes its exit status, so that a
# failure stops none of the others, and the verdict reads them all at the end.
SIGNOFF_LOCK := flock build/signoff.lock
CHECKS_LOCK  := flock build/checks.lock

signoff: $(foreach revision,$(REVISIONS),checks_$(revision) signoff_$(revision))
	$(MAKE) --no-print-directory views VIEWS_REVISIONS="base metal"
	@failed=0; \
	for revision in $(REVISIONS); do \
	    for step in checks signoff; do \
	        status=$$(cat $(VERDICTS)/$${step}_$$revision 2>/dev/null || echo missing); \
	        echo "$$step $$revision: exit $$status"; \
	        [ "$$status" = 0 ] || failed=1; \
	    done; \
	done; \
	exit $$failed

checks_base: route
	@mkdir -p $(VERDICTS)
	@rm -f $(VERDICTS)/checks_base
	$(CHECKS_LOCK) $(MAKE) --no-print-directory -k $(BASE_CHECKS); echo $$? > $(VERDICTS)/checks_base

signoff_base: route
	@mkdir -p $(VERDICTS)
	@rm -f $(VERDICTS)/signoff_base
	$(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS); echo $$? > $(VERDICTS)/signoff_base

define revision_rules
$(1)_equivalence: $(1)
	$$(MAKE) --no-print-directory equivalence $$(call revision_vars,$(1))

checks_$(1): $(1)
	@mkdir -p $$(VERDICTS)
	@rm -f $$(VERDICTS)/checks_$(1)
	$$(CHECKS_LOCK) sh -c '$$(MAKE) --no-print-directory $(1)_tests && \
	    $$(MAKE) --no-print-directory -k $$(ECO_CHECKS) $(if $(filter metal,$(1)),$$(METAL_CHECKS)) $$(call revision_vars,$(1))'; echo $$$$? > $$(VERDICTS)/checks_$(1)

signoff_$(1): $(1)
	@mkdir -p $$(VERDICTS)
	@rm -f $$(VERDICTS)/signoff_$(1)
	$$(SIGNOFF_LOCK) signoff run signoff/npusch_rx_$(1).toml -j 8 $$(SIGNOFF_FLAGS); echo $$$$? > $$(VERDICTS)/signoff_$(1)
endef
$(foreach eco,$(ECOS),$(eval $(call revision_rules,$(eco))))

# The record and the release bars, each in runs of its own on every
# revision, one after the other, since the sign-off command takes the two
# flags only apart. record writes runs/signoff.csv from the figures of this
# build, and release compares the figures with that record.
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) $(foreach eco,$(ECOS),signoff/npusch_rx_$(eco).toml)

.PHONY: record
record release: route $(ECOS)
	@mkdir -p $(VERDICTS)
	@rm -f $(VERDICTS)/$@
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF_LOCK) signoff run $$config -j 8 --$@; status=$$?; \
	    echo "$@ $$(basename $$config .toml): exit $$status" | tee -a $(VERDICTS)/$@; \
	    [ $$status = 0 ] || failed=1; \
	done; \
	exit $$failed
