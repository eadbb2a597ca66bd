# ==============================================================================
# tools.mk : synthesis and layout tool commands and their rules
# ==============================================================================
# Included by flow/flow.mk, which sets FLOW_BUILD, SYNTH_NETLIST, RTL_FILES,
# DESIGN_TOP and the stamps that these rules depend on.

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
PNR_HOOKS    := tools/pnr_hooks.tcl
SYNTH_SCRIPT := tools/synth.tcl

# Files whose content every layout stage depends on
PNR_SCRIPTS  := $(PNR_HOOKS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.hash
	@mkdir -p $(@D)
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SYNTH_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(FLOW_BUILD)/reports/synth \
	    $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(FLOW_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }
	@grep -E "FLOW-040|SEQ-011" $(FLOW_BUILD)/synth.log || true

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.hash
	FLOW_BUILD=$(FLOW_BUILD) FLOW_HOOKS=$(PNR_HOOKS) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	    $(PNR_TOOL) -exit flow/$*.tcl > $(FLOW_BUILD)/$*.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$*.log; rm -f $@; exit 1; }

$(FLOW_BUILD)/reports/timing.stamp: $(FLOW_BUILD)/timing.hash
	FLOW_BUILD=$(FLOW_BUILD) FLOW_HOOKS=$(PNR_HOOKS) \
	    $(PNR_TOOL) -exit flow/timing.tcl > $(FLOW_BUILD)/timing.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/timing.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/summary.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------
REPORT_SESSIONS := func_slow func_fast shift_slow shift_fast

$(FLOW_BUILD)/final_slow.spef: $(FLOW_BUILD)/extract.hash | $(FLOW_BUILD)/final.odb
	FLOW_BUILD=$(FLOW_BUILD) FLOW_HOOKS=$(PNR_HOOKS) \
	    $(PNR_TOOL) -exit flow/extract.tcl > $(FLOW_BUILD)/extract.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/extract.log; rm -f $(FLOW_BUILD)/final_*.spef; exit 1; }

$(FLOW_BUILD)/reports/route/report.stamp: $(FLOW_BUILD)/route_report.hash $(FLOW_BUILD)/final_slow.spef
	@mkdir -p $(@D)
	@rm -f $(@D)/*.facts
	@for session in $(REPORT_SESSIONS); do \
	    echo "route report: $$session"; \
	    FLOW_BUILD=$(FLOW_BUILD) FLOW_HOOKS=$(PNR_HOOKS) \
	    REPORT_MODE=$${session%_*} REPORT_CORNER=$${session#*_} \
	        $(PNR_TOOL) -exit flow/route_report.tcl > $(@D)/$$session.log 2>&1 \
	        || { tail -20 $(@D)/$$session.log; exit 1; }; \
	done
	@touch $@

# The tree as the tree stage built it, routed, before the touch-up of the ECO
# stage
check_clock_tree_routed: $(REVISION_BUILD)/detail_route.odb
	@mkdir -p $(REVISION_BUILD)/reports/clock_tree
	@failed=0; \
	for corner in slow fast; do \
	    FLOW_BUILD=$(REVISION_BUILD) CLOCK_CORNER=$$corner CLOCK_STAGE=detail_route \
	        $(PNR_TOOL) -exit scripts/check_clock_tree > $(REVISION_BUILD)/reports/clock_tree/routed_$$corner.log 2>&1 \
	        || failed=1; \
	    grep -E "^(PASS|FAIL|NOTE) |^check_clock_tree:|Error" $(REVISION_BUILD)/reports/clock_tree/routed_$$corner.log \
	        || { tail -5 $(REVISION_BUILD)/reports/clock_tree/routed_$$corner.log; failed=1; }; \
	done; \
	exit $$failed

# Clock tree figures on the extracted design, one session a corner. Both
# corners run before the verdict.
check_clock_tree: $(REVISION_BUILD)/final_slow.spef
	@mkdir -p $(REVISION_BUILD)/reports/clock_tree
	@failed=0; \
	for corner in slow fast; do \
	    FLOW_BUILD=$(REVISION_BUILD) CLOCK_CORNER=$$corner \
	        $(PNR_TOOL) -exit scripts/check_clock_tree > $(REVISION_BUILD)/reports/clock_tree/$$corner.log 2>&1 \
	        || failed=1; \
	    grep -E "^(PASS|FAIL|NOTE) |^check_clock_tree:|Error" $(REVISION_BUILD)/reports/clock_tree/$$corner.log \
	        || { tail -5 $(REVISION_BUILD)/reports/clock_tree/$$corner.log; failed=1; }; \
	done; \
	exit $$failed
