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
