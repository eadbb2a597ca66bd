# ==============================================================================
# checks.mk : project checks of the synthesized and laid-out netlists
# ==============================================================================

CHECKS_BUILD    ?= build/checks
CHECK_THREADS   ?= 4
PYTHON          ?= python3

FINAL_NETLIST   ?= $(REVISION_BUILD)/final.v
FINAL_DB        ?= $(REVISION_BUILD)/final.odb
FINAL_DEF       ?= $(REVISION_BUILD)/final.def
FINAL_SPEF      ?= $(REVISION_BUILD)/final_slow.spef
PLACED_DB       ?= $(REVISION_BUILD)/detail_place.odb
SCAN_REPORT     ?= $(REVISION_BUILD)/scan_chains.txt

CHECK_NETLIST   := $(CHECKS_BUILD)/netlist/netlist.v
CHECK_SOURCE    := $(CHECKS_BUILD)/netlist/source.txt

GATING_TARGET   := 90
IDLE_TARGET     := 15

KIT_SRAM        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_MODELS    := $(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                   $(KIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(KIT_CELLS)/sg13g2_stdcell.v \
                   $(KIT_CELLS)/sg13g2_udp.v

# Design and bench files in the order that the revision's design file gives
DESIGN_JSON     ?= design.json
CASES_DIR       ?= tests/cases
CHECK_RTL       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CHECK_BENCH     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

include tools/checks.mk

.PHONY: checks checks_netlist scan_shift reset_unknowns clock_gating idle_power check_spares

checks: equivalence scan_shift reset_unknowns clock_gating idle_power

# ------------------------------------------------------------------------------
# Netlist under check
# ------------------------------------------------------------------------------
# The final netlist is taken while it is at least as new as the placed
# database. Otherwise it belongs to an older layout, and the placed database
# is written out instead.
checks_netlist: | $(PLACED_DB)
	@rm -rf $(CHECKS_BUILD)/netlist
	@mkdir -p $(CHECKS_BUILD)/netlist
	@if [ -f $(FINAL_NETLIST) ] && [ -f $(FINAL_DB) ] && [ ! $(FINAL_NETLIST) -ot $(PLACED_DB) ]; then \
	    cp $(FINAL_NETLIST) $(CHECK_NETLIST) && \
	    echo "final $(FINAL_DB) $(FINAL_SPEF)" > $(CHECK_SOURCE); \
	else \
	    LAYOUT_DB=$(PLACED_DB) NETLIST_OUT=$(CHECK_NETLIST) \
	        timeout 600 $(PNR_TOOL) -exit scripts/write_netlist.tcl > $(CHECKS_BUILD)/netlist/write.log 2>&1 \
	        || { tail -20 $(CHECKS_BUILD)/netlist/write.log; exit 1; }; \
	    echo "placed $(PLACED_DB) -" > $(CHECK_SOURCE); \
	fi
	@test -s $(CHECK_NETLIST)
	@echo "checks: netlist from the $$(cut -d' ' -f1 $(CHECK_SOURCE)) layout, $$(cut -d' ' -f2 $(CHECK_SOURCE))"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# The chains of the netlist are traced and compared with the flow's report,
# and the bench expects the report's lengths and order, so either a wrong
# stitch or a wrong shift fails. Both verdicts are printed before the exit.
SCAN_BUILD := $(CHECKS_BUILD)/scan

scan_shift: checks_netlist
	@rm -rf $(SCAN_BUILD)
	@mkdir -p $(SCAN_BUILD)
	@timeout 600 $(PYTHON) scripts/scan_chains.py $(CHECK_NETLIST) --report $(SCAN_REPORT) \
	    --include $(SCAN_BUILD)/scan_chains.svh | tee $(SCAN_BUILD)/stitching.txt
	@printf '%s\n' $$(realpath scripts/scan_shift_tb.sv $(CHECK_NETLIST)) $(CHECK_MODELS) > $(SCAN_BUILD)/files.f
	@test -f $(SCAN_BUILD)/scan_chains.svh || { echo "scan_shift: no chain table"; exit 1; }
	$(call simulate,$(SCAN_BUILD)/files.f,scan_shift_tb,$(SCAN_BUILD)/shift.log,$$(realpath $(SCAN_BUILD)),,600)
	@grep "^chain\|^SCAN" $(SCAN_BUILD)/shift.log | grep -v " 0 flush errors, 0 flop errors" || true
	@$(call sim_finished,$(SCAN_BUILD)/shift.log) && grep -q "^SCAN PASS" $(SCAN_BUILD)/shift.log \
	    || { tail -5 $(SCAN_BUILD)/shift.log; echo "scan_shift: FAIL in simulation"; exit 1; }
	@grep -q "^scan_chains: PASS" $(SCAN_BUILD)/stitching.txt \
	    || { echo "scan_shift: FAIL in the stitching"; exit 1; }

# ------------------------------------------------------------------------------
# Unknowns after reset
# ------------------------------------------------------------------------------
UNKNOWN_BUILD := $(CHECKS_BUILD)/unknowns

reset_unknowns: checks_netlist
	@rm -rf $(UNKNOWN_BUILD)
	@mkdir -p $(UNKNOWN_BUILD)
	@printf '%s\n' $$(realpath scripts/xcheck_tb.sv $(CHECK_RTL)) $(CHECK_MODELS) > $(UNKNOWN_BUILD)/rtl.f
	@printf '%s\n' $$(realpath scripts/xcheck_tb.sv $(CHECK_NETLIST)) $(CHECK_MODELS) > $(UNKNOWN_BUILD)/netlist.f
	$(call simulate,$(UNKNOWN_BUILD)/rtl.f,xcheck_tb,$(UNKNOWN_BUILD)/rtl.log,,,300)
	$(call simulate,$(UNKNOWN_BUILD)/netlist.f,xcheck_tb,$(UNKNOWN_BUILD)/netlist.log,,,300)
	@failed=0; \
	for design in rtl netlist; do \
	    log=$(UNKNOWN_BUILD)/$$design.log; \
	    if $(call sim_finished,$$log) && grep -q "^XCHECK PASS" $$log; then \
	        echo "reset_unknowns: $$design: $$(grep '^XCHECK' $$log)"; \
	    else \
	        grep -m 12 "unknown\|XCHECK\|ns: " $$log || tail -5 $$log; \
	        echo "reset_unknowns: $$design: FAIL"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------
clock_gating: checks_netlist
	timeout 600 $(PYTHON) scripts/clock_gating.py $(CHECK_NETLIST) --target $(GATING_TARGET) \
	    --report $(CHECKS_BUILD)/clock_gating.txt

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Distance of every point of the core to each kind, ties, open outputs and
# counts on the routed layout. Exit 2 means that the check could not run.
# A metal-only revision is judged against its spare report and the base.
SPARES_USED     ?= $(wildcard $(REVISION_BUILD)/reports/eco_metal_spares.rpt)

check_spares: | $(FINAL_DB)
	timeout 300 $(PYTHON) scripts/check_spares.py $(FINAL_DEF) --settings flow/settings.tcl \
	    $(if $(SPARES_USED),--used $(SPARES_USED) --base $(FLOW_BUILD)/final.def)

# ------------------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------------------
# The RTL run of the workload gives the windows. The netlist then runs each
# window with net activity, which is moved onto the cell pins for the timer,
# and the power of both windows is reported at the typical corner.
POWER_BUILD  := $(CHECKS_BUILD)/power
POWER_SCOPE  := npusch_rx_tb.dut
WORKLOAD_RUN := +test=workload +seed=1 +cases=$(realpath $(CASES_DIR))
window_edge   = $$(cut -d' ' -f$(1) $(POWER_BUILD)/windows.txt)

idle_power: checks_netlist
	@rm -rf $(POWER_BUILD)
	@mkdir -p $(POWER_BUILD)
	@printf '%s\n' $$(realpath $(CHECK_BENCH) $(CHECK_RTL)) $(CHECK_MODELS) > $(POWER_BUILD)/rtl.f
	@printf '%s\n' $$(realpath $(CHECK_BENCH) $(CHECK_NETLIST)) $(CHECK_MODELS) > $(POWER_BUILD)/netlist.f
	$(call simulate,$(POWER_BUILD)/rtl.f,npusch_rx_tb,$(POWER_BUILD)/workload_rtl.log,,$(WORKLOAD_RUN),300)
	@$(call sim_finished,$(POWER_BUILD)/workload_rtl.log) \
	    || { tail -5 $(POWER_BUILD)/workload_rtl.log; echo "idle_power: the RTL workload run failed"; exit 1; }
	$(PYTHON) scripts/idle_power.py windows $(POWER_BUILD)/workload_rtl.log > $(POWER_BUILD)/windows.txt \
	    || { cat $(POWER_BUILD)/windows.txt; exit 1; }
	$(call simulate_window,$(POWER_BUILD)/netlist.f,npusch_rx_tb,$(POWER_BUILD)/idle.log,$(POWER_BUILD)/idle.saif,$(POWER_SCOPE),$(call window_edge,1),$(call window_edge,2),$(WORKLOAD_RUN),600)
	@$(call sim_reached,$(POWER_BUILD)/idle.log,$(call window_edge,2)) \
	    || { tail -5 $(POWER_BUILD)/idle.log; echo "idle_power: the idle window did not run to its end"; exit 1; }
	$(call simulate_window,$(POWER_BUILD)/netlist.f,npusch_rx_tb,$(POWER_BUILD)/load.log,$(POWER_BUILD)/load.saif,$(POWER_SCOPE),$(call window_edge,3),$(call window_edge,4),$(WORKLOAD_RUN),2400)
	@$(call sim_reached,$(POWER_BUILD)/load.log,$(call window_edge,4)) \
	    || { tail -5 $(POWER_BUILD)/load.log; echo "idle_power: the load window did not run to its end"; exit 1; }
	timeout 900 $(PYTHON) scripts/saif_pins.py $(CHECK_NETLIST) \
	    --activity $(POWER_BUILD)/idle.saif $(POWER_BUILD)/idle_pins.saif \
	    --activity $(POWER_BUILD)/load.saif $(POWER_BUILD)/load_pins.saif
	POWER_DB=$$(cut -d' ' -f2 $(CHECK_SOURCE)) POWER_SPEF=$$(cut -d' ' -f3 $(CHECK_SOURCE) | sed 's/^-$$//') \
	POWER_IDLE_SAIF=$(POWER_BUILD)/idle_pins.saif POWER_LOAD_SAIF=$(POWER_BUILD)/load_pins.saif \
	POWER_REPORTS=$(POWER_BUILD) \
	    timeout 900 $(PNR_TOOL) -exit scripts/idle_power.tcl > $(POWER_BUILD)/power.log 2>&1 \
	    || { tail -20 $(POWER_BUILD)/power.log; exit 1; }
	timeout 300 $(PYTHON) scripts/idle_power.py share --source $$(cut -d' ' -f1 $(CHECK_SOURCE)) --target $(IDLE_TARGET) \
	    --rtl-log $(POWER_BUILD)/workload_rtl.log --idle-log $(POWER_BUILD)/idle.log --load-log $(POWER_BUILD)/load.log \
	    --idle-activity $(POWER_BUILD)/idle.saif --load-activity $(POWER_BUILD)/load.saif \
	    --idle-report $(POWER_BUILD)/power_idle.rpt --load-report $(POWER_BUILD)/power_load.rpt \
	    --report $(CHECKS_BUILD)/idle_power.txt

# ------------------------------------------------------------------------------
# Sign-off paths
# ------------------------------------------------------------------------------
# The five worst setup paths at the slow corner and hold paths at the fast
# corner of one sign-off folder, from the timing behind its figures. Exits 1
# when a first row differs from report.json and 2 on an unreadable input.
SIGNOFF_OUT   ?= build/signoff
SIGNOFF_NAME  ?= npusch_rx
PATHS_FORMAT  ?= markdown
PATHS_BUILD   := $(CHECKS_BUILD)/signoff_paths

.PHONY: signoff_paths
signoff_paths:
	@mkdir -p $(PATHS_BUILD)
	timeout 300 $(PYTHON) scripts/signoff_paths.py $(SIGNOFF_OUT)/$(SIGNOFF_NAME) --format $(PATHS_FORMAT) \
	    --report $(PATHS_BUILD)/$(SIGNOFF_NAME).$(if $(filter rst,$(PATHS_FORMAT)),rst,md)

# Worst setup and hold slack between clk and axil_clk at every corner of
# one sign-off folder, and the skew between the two clock pins that they
# leave to the chip
.PHONY: crossing_slack
crossing_slack:
	timeout 300 $(PYTHON) scripts/crossing_slack.py $(SIGNOFF_OUT)/$(SIGNOFF_NAME)

# ------------------------------------------------------------------------------
# Mask comparison
# ------------------------------------------------------------------------------
# A copy of the base GDS with one standard cell moved by one site must fail
# the comparison with exit 1, with Activ among the frozen layers named. The
# base GDS is not a prerequisite, so that the test never starts the flow.
MASKS_FAULT      := $(CHECKS_BUILD)/masks_fault
MASKS_BASE       ?= $(FLOW_BUILD)/final.gds
MASKS_MAY_CHANGE ?= Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4

# The revision's GDS against the base's, layer by layer
.PHONY: compare_masks compare_masks_fault
compare_masks: | $(REVISION_BUILD)/final.gds
	@mkdir -p $(CHECKS_BUILD)
	timeout 1800 $(PYTHON) scripts/compare_masks.py --base $(MASKS_BASE) --changed $(REVISION_BUILD)/final.gds \
	    --may-change $(MASKS_MAY_CHANGE) --csv $(CHECKS_BUILD)/masks.csv

compare_masks_fault:
	@test -f $(MASKS_BASE) || { echo "compare_masks_fault: no base GDS $(MASKS_BASE)"; exit 2; }
	@rm -rf $(MASKS_FAULT)
	@mkdir -p $(MASKS_FAULT)
	timeout 600 $(PYTHON) scripts/compare_masks.py --base $(MASKS_BASE) --move-one-cell $(MASKS_FAULT)/moved.gds
	@timeout 1800 $(PYTHON) scripts/compare_masks.py --base $(MASKS_BASE) --changed $(MASKS_FAULT)/moved.gds \
	    --may-change $(MASKS_MAY_CHANGE) --csv $(MASKS_FAULT)/layers.csv > $(MASKS_FAULT)/compare.txt; \
	    status=$$?; cat $(MASKS_FAULT)/compare.txt; \
	    if [ $$status = 1 ] && grep -q "^compare_masks: FAIL, frozen layers changed: .*Activ" $(MASKS_FAULT)/compare.txt; then \
	        echo "compare_masks_fault: PASS, the copy with one cell moved fails on the front end"; \
	    else \
	        echo "compare_masks_fault: FAIL, exit $$status on the copy with one cell moved"; exit 1; \
	    fi
