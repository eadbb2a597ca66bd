# ==============================================================================
# xcheck.mk : four-state smoke run of the testbench
# ==============================================================================
# The kit's SRAM models start with unknown contents and are not preloaded, so
# an unknown control output after reset fails the bench's port assertions.

SIM_TOOL      := poppy
XCHECK_BUILD  ?= build/xcheck
KIT_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_MODELS := $(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                 $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT_CELLS)/sg13g2_stdcell.v \
                 $(KIT_CELLS)/sg13g2_udp.v

XCHECK_RUN    ?= +test=smoke +period_ns=8

# Bench files first, then the design, as design.json lists them
XCHECK_FILES  ?= $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
                   print(" ".join(d["bench"]["files"] + d["files"]))')

# ------------------------------------------------------------------------------
# Four-state run
# ------------------------------------------------------------------------------
# The simulator refuses paths through a symbolic link, so every source is
# given by its real path.
.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@test -n "$(XCHECK_FILES)" || { echo "xcheck: design.json lists no files"; exit 1; }
	printf '%s\n' $(realpath $(XCHECK_FILES)) $(XCHECK_MODELS) > $(XCHECK_BUILD)/files.f
	$(SIM_TOOL) sim -f $(XCHECK_BUILD)/files.f +define+FUNCTIONAL --top npusch_rx_tb --seed 1 \
	    $(XCHECK_RUN) > $(XCHECK_BUILD)/smoke.log 2>&1 \
	    || { grep -m 20 "ERROR" $(XCHECK_BUILD)/smoke.log; exit 1; }
	@grep -qx "BENCH PASS" $(XCHECK_BUILD)/smoke.log && ! grep -q "BENCH FAIL" $(XCHECK_BUILD)/smoke.log \
	    || { echo "xcheck: no BENCH PASS in $(XCHECK_BUILD)/smoke.log"; exit 1; }
	@echo "xcheck: smoke passed in four states"
