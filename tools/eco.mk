# ==============================================================================
# eco.mk : synthesis and layout tool commands of the late changes
# ==============================================================================
# Included by eco/eco.mk, which calls these rules for each change with its
# name and variable prefix. The tool variables come from tools.mk.

CONE_SCRIPT   := tools/synth_cone.tcl
PATCH_SCRIPT  := tools/synth_patch.tcl
FABRIC_SCRIPT := tools/synth_fabric.tcl

# ------------------------------------------------------------------------------
# Synthesis of the changed sources
# ------------------------------------------------------------------------------
define eco_tool_rules
build/$(1)/synth.hash: build/$(1)/src.hash $(CONSTRAINTS) $(SYNTH_SCRIPT) FORCE
	$$(write_stamp)

build/$(1)/synth.v: build/$(1)/synth.hash | build/$(1)/design.json
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$$(sort $$(wildcard build/$(1)/src/rtl/*.sv))" SDC_FILE=$(SYNTH_SDC) \
	SYNTH_NETLIST=$$@ SYNTH_REPORTS=build/$(1)/reports/synth \
	    $(SYNTH_TOOL) $(SYNTH_SCRIPT) > build/$(1)/synth.log 2>&1 \
	    || { tail -20 build/$(1)/synth.log; rm -f $$@; exit 1; }
	@grep -E "FLOW-040|SEQ-011" build/$(1)/synth.log || true

# ------------------------------------------------------------------------------
# Stage, extraction and route reports
# ------------------------------------------------------------------------------
build/$(1)/final.odb: build/$(1)/stage.hash | build/$(1)/start.odb
	FLOW_BUILD=build/$(1) FLOW_HOOKS=$(PNR_HOOKS) SYNTH_NETLIST=build/$(1)/synth.v ECO_START=$($(2)_START) \
	ECO_CONE_TABLES=build/$(1)/cone_tables.tcl \
	    $(PNR_TOOL) -exit $($(2)_SCRIPT) > build/$(1)/stage.log 2>&1 \
	    || { tail -20 build/$(1)/stage.log; rm -f $$@; exit 1; }
	@grep "^eco_" build/$(1)/stage.log || true

build/$(1)/final_slow.spef: build/$(1)/extract.hash | build/$(1)/final.odb
	FLOW_BUILD=build/$(1) FLOW_HOOKS=$(PNR_HOOKS) \
	    $(PNR_TOOL) -exit flow/extract.tcl > build/$(1)/extract.log 2>&1 \
	    || { tail -20 build/$(1)/extract.log; rm -f build/$(1)/final_*.spef; exit 1; }

build/$(1)/reports/route/report.stamp: build/$(1)/route_report.hash build/$(1)/final_slow.spef
	@mkdir -p $$(@D)
	@rm -f $$(@D)/*.facts
	@for session in $(REPORT_SESSIONS); do \
	    echo "route report: $(1) $$$$session"; \
	    FLOW_BUILD=build/$(1) FLOW_HOOKS=$(PNR_HOOKS) \
	    REPORT_MODE=$$$${session%_*} REPORT_CORNER=$$$${session#*_} \
	        $(PNR_TOOL) -exit flow/route_report.tcl > $$(@D)/$$$$session.log 2>&1 \
	        || { tail -20 $$(@D)/$$$$session.log; exit 1; }; \
	done
	@touch $$@
endef

# ------------------------------------------------------------------------------
# Module synthesized alone
# ------------------------------------------------------------------------------
define eco_cone_rules
build/$(1)/cone.hash: build/$(1)/src.hash $(CONE_SCRIPT) $(SYNTH_SCRIPT) FORCE
	$$(write_stamp)

build/$(1)/cone.v: build/$(1)/cone.hash | build/$(1)/design.json
	DESIGN_TOP=$($(2)_CONE) RTL_FILES=build/$(1)/src/rtl/$($(2)_CONE).sv SDC_FILE=$(SYNTH_SDC) \
	SYNTH_NETLIST=$$@ SYNTH_REPORTS=build/$(1)/reports/cone CONE_PERIOD_NS=$(CONE_PERIOD_NS) \
	    $(SYNTH_TOOL) $(CONE_SCRIPT) > build/$(1)/cone.log 2>&1 \
	    || { tail -20 build/$(1)/cone.log; rm -f $$@; exit 1; }
	@grep -E "FLOW-040" build/$(1)/cone.log || true
endef

# ------------------------------------------------------------------------------
# Patch cones mapped alone
# ------------------------------------------------------------------------------
# Each entry of PATCH_CONES is MODULE:TABLE. The tables are written in the
# order given, and the stage reads them.
define eco_patch_rules
build/$(1)/patch.hash: eco/$(1)/cones.sv $($(2)_PATCH_SDC) $(PATCH_SCRIPT) scripts/cone_table.py scripts/netlist.py FORCE
	$$(write_stamp)

build/$(1)/cone_tables.tcl: build/$(1)/patch.hash
	@mkdir -p build/$(1)/cones
	@for entry in $($(2)_PATCH_CONES); do \
	    top=$$$${entry%%:*}; \
	    PATCH_TOP=$$$$top PATCH_RTL=eco/$(1)/cones.sv PATCH_SDC=$($(2)_PATCH_SDC) \
	    PATCH_NETLIST=build/$(1)/cones/$$$$top.v \
	        $(SYNTH_TOOL) $(PATCH_SCRIPT) > build/$(1)/cones/$$$$top.log 2>&1 \
	        || { tail -20 build/$(1)/cones/$$$$top.log; exit 1; }; \
	    grep -E "FLOW-040" build/$(1)/cones/$$$$top.log || true; \
	done
	$(PYTHON) scripts/cone_table.py $$(foreach entry,$($(2)_PATCH_CONES),build/$(1)/cones/$$(firstword $$(subst :, ,$$(entry))).v $$(lastword $$(subst :, ,$$(entry)))) > $$@.next
	mv $$@.next $$@
endef

# ------------------------------------------------------------------------------
# Cones mapped onto the spare kinds
# ------------------------------------------------------------------------------
# Each entry of FABRIC_CONES is MODULE:RTL:SDC:TABLE. The tables are written
# in the order given, and the metal-only stage binds their rows to spares.
define eco_fabric_rules
build/$(1)/fabric.hash: build/$(1)/src.hash $(foreach entry,$($(2)_FABRIC_CONES),$(word 3,$(subst :, ,$(entry)))) \
                        eco/eco2/cones.sv $(FABRIC_SCRIPT) flow/settings.tcl scripts/cone_table.py scripts/netlist.py FORCE
	$$(write_stamp)

build/$(1)/cone_tables.tcl: build/$(1)/fabric.hash | build/$(1)/design.json
	@mkdir -p build/$(1)/cones
	@for entry in $($(2)_FABRIC_CONES); do \
	    set -- $$$$(echo $$$$entry | tr : ' '); \
	    FABRIC_TOP=$$$$1 FABRIC_RTL=$$$$2 FABRIC_SDC=$$$$3 FABRIC_NETLIST=build/$(1)/cones/$$$$1.v \
	        $(SYNTH_TOOL) $(FABRIC_SCRIPT) > build/$(1)/cones/$$$$1.log 2>&1 \
	        || { tail -20 build/$(1)/cones/$$$$1.log; exit 1; }; \
	    grep -E "FLOW-040" build/$(1)/cones/$$$$1.log || true; \
	done
	$(PYTHON) scripts/cone_table.py $$(foreach entry,$($(2)_FABRIC_CONES),build/$(1)/cones/$$(word 1,$$(subst :, ,$$(entry))).v $$(word 4,$$(subst :, ,$$(entry)))) > $$@.next
	mv $$@.next $$@
endef
