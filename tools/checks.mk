# ==============================================================================
# checks.mk : simulator and equivalence commands of the checks
# ==============================================================================
# Included by scripts/checks.mk, which sets CHECKS_BUILD, CHECK_THREADS and the
# netlists and databases under check.

SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck
HINTS_SCRIPT  := tools/synth_hints.tcl

PLATFORM_LIB  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_SRAM_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQUIV_LIBERTY := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(PLATFORM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(PLATFORM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(KIT_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,LOG,INCLUDE_DIR,PLUSARGS,SECONDS)
# Every run is four-state with specify blocks off. The run leaves a status file
# beside its log, and sim_finished reads it, since a clean end and a fatal one
# can leave the same log tail.
simulate = timeout $(6) $(SIM_TOOL) sim -f $(1) +define+FUNCTIONAL -nospecify \
    $(if $(4),+incdir+$(4)) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
    --status $(3).status --status-ended $(5) > $(3) 2>&1 || true

# $(call simulate_window,FILE_LIST,TOP,LOG,ACTIVITY,SCOPE,FROM_PS,TO_PS,PLUSARGS,SECONDS)
# The run writes net activity from the start of the window and is cut at its
# end. A cut run exits 1, so only sim_reached tells that it got there.
simulate_window = timeout $(9) $(SIM_TOOL) sim -f $(1) +define+FUNCTIONAL -nospecify \
    --top $(2) --seed 1 --threads $(CHECK_THREADS) \
    --activity $(4) --activity-scope $(5) --activity-from $(6) -timeout $(7) \
    --status $(3).status --status-ended $(8) > $(3) 2>&1 || true

# $(call sim_finished,LOG) and $(call sim_reached,LOG,TO_PS)
sim_finished = grep -qx "finish [0-9]*" $(1).status
sim_reached  = grep -qx "timeout $(2)" $(1).status

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The RTL is proved against the synthesized netlist with the stages of a second
# synthesis run as hints, and the synthesized netlist against the layout's
# netlist register by register. Both proofs hold scan_en at 0 and leave the
# scan outputs out.
EQUIV_BUILD    := $(CHECKS_BUILD)/equivalence
EQUIV_RTL      ?= $(RTL_FILES)
EQUIV_SYNTH    ?= $(SYNTH_NETLIST)

# A late change's synthesis groups the clock gates anew while its layout keeps
# those of the start, so its revision takes gates as enables.
EQUIV_NETLIST_JOB ?= tools/equivalence_netlist.yaml
EQUIV_BUDGET_S := 900

.PHONY: equivalence equivalence_rtl equivalence_netlist

equivalence: equivalence_rtl equivalence_netlist

# Reference, hints and the synthesized netlist without scan outputs
$(EQUIV_BUILD)/rtl/inputs.stamp: $(EQUIV_RTL) $(SYNTH_SCRIPT) $(HINTS_SCRIPT) $(CONSTRAINTS) $(EQUIV_SYNTH)
	@rm -rf $(EQUIV_BUILD)/rtl
	@mkdir -p $(EQUIV_BUILD)/rtl/in
	timeout 300 $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIV_BUILD)/rtl/findings.txt -o $(EQUIV_BUILD)/rtl/in/ref.v $(EQUIV_RTL) \
	    > $(EQUIV_BUILD)/rtl/ref.log 2>&1 || { tail -20 $(EQUIV_BUILD)/rtl/ref.log; exit 1; }
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(EQUIV_RTL)" SDC_FILE=$(SYNTH_SDC) \
	SYNTH_NETLIST=$(EQUIV_BUILD)/rtl/synth.v SYNTH_REPORTS=$(EQUIV_BUILD)/rtl/reports \
	HINTS_DIR=$(EQUIV_BUILD)/rtl/in/hints HINTS_THREADS=$(CHECK_THREADS) \
	    timeout 600 $(SYNTH_TOOL) $(HINTS_SCRIPT) > $(EQUIV_BUILD)/rtl/synth.log 2>&1 \
	    || { tail -20 $(EQUIV_BUILD)/rtl/synth.log; exit 1; }
	@rm -rf $(EQUIV_BUILD)/rtl/in/hints.stages
	@cmp -s $(EQUIV_BUILD)/rtl/synth.v $(EQUIV_SYNTH) \
	    || echo "equivalence: the hints come from a netlist that differs from $(EQUIV_SYNTH)"
	$(PYTHON) scripts/drop_ports.py $(EQUIV_SYNTH) $(EQUIV_BUILD)/rtl/in/net.v --port scan_out
	@touch $@

# $(call prove,FOLDER,JOB_TEMPLATE,GOLDEN,CANDIDATE)
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one level below.
# Exit 0 alone is a proof: 2 is no answer, which a real fault can also give.
define prove
	@cd "$$(realpath $(1))" && liberty=$$(printf "'%s', " $(EQUIV_LIBERTY)) && \
	sed -e "s#@GOLDEN@#$(3)#" -e "s#@CANDIDATE@#$(4)#" -e "s#@TOP@#$(DESIGN_TOP)#" \
	    -e "s#@LIBERTY@#$${liberty%, }#" -e "s#@THREADS@#$(CHECK_THREADS)#" \
	    -e "s#@BUDGET@#$(EQUIV_BUDGET_S)#" "$(CURDIR)/$(2)" > job.yaml
	@cd "$$(realpath $(1))" && start=$$(date +%s); \
	timeout $$(($(EQUIV_BUDGET_S) + 300)) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "equivalence: $(1): exit $$status after $$(($$(date +%s) - start)) s"; \
	grep -m1 -h "Verdict:" eqcheck.log run.log 2>/dev/null || tail -5 run.log; \
	test $$status -eq 0
endef

equivalence_rtl: $(EQUIV_BUILD)/rtl/inputs.stamp
	$(call prove,$(EQUIV_BUILD)/rtl,tools/equivalence_rtl.yaml,in/ref.v,in/net.v)

equivalence_netlist: $(EQUIV_BUILD)/rtl/inputs.stamp checks_netlist
	@rm -rf $(EQUIV_BUILD)/netlist
	@mkdir -p $(EQUIV_BUILD)/netlist/in
	cp $(EQUIV_BUILD)/rtl/in/net.v $(EQUIV_BUILD)/netlist/in/synth.v
	$(PYTHON) scripts/drop_ports.py $(CHECK_NETLIST) $(EQUIV_BUILD)/netlist/in/layout.v --port scan_out
	$(call prove,$(EQUIV_BUILD)/netlist,$(EQUIV_NETLIST_JOB),in/synth.v,in/layout.v)

# ------------------------------------------------------------------------------
# Release 1.2 against this synthesis
# ------------------------------------------------------------------------------
# The 1.3 SISO stores take their write data through an AND with their group's
# write condition, which the closed gates make invisible. Both syntheses keep
# the register names, so the 1.2 netlist, synthesized anew from its commit, is
# proved against this one register by register with each gate taken as the
# enable of its flops. The 1.5 repairs change what other units do, so they
# are applied to the 1.2 source first.
RELEASE_COMMIT := dddb977
REPAIRS_COMMIT := ac736b9
EQUIV_RELEASE  := $(EQUIV_BUILD)/release12

.PHONY: equivalence_release
equivalence_release: $(SYNTH_NETLIST)
	@command -v git > /dev/null || { echo "equivalence_release: git is not installed"; exit 1; }
	@rm -rf $(EQUIV_RELEASE)
	@mkdir -p $(EQUIV_RELEASE)/in $(EQUIV_RELEASE)/source
	git archive $(RELEASE_COMMIT) rtl constraints tools | tar -x -C $(EQUIV_RELEASE)/source
	git cat-file -e $(REPAIRS_COMMIT)^{commit}
	git diff $(REPAIRS_COMMIT)^ $(REPAIRS_COMMIT) -- rtl > $(EQUIV_RELEASE)/repairs.patch
	patch -p1 --fuzz=0 --quiet -d $(EQUIV_RELEASE)/source -i $(abspath $(EQUIV_RELEASE))/repairs.patch
	cd $(EQUIV_RELEASE)/source && DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$$(ls rtl/*.sv | sort | tr '\n' ' ')" \
	SDC_FILE=$(SYNTH_SDC) SYNTH_NETLIST=../release12.v SYNTH_REPORTS=../reports \
	    timeout 600 $(SYNTH_TOOL) tools/synth.tcl > ../synth.log 2>&1 || { tail -20 ../synth.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py $(EQUIV_RELEASE)/release12.v $(EQUIV_RELEASE)/in/release12.v --port scan_out
	$(PYTHON) scripts/drop_ports.py $(SYNTH_NETLIST) $(EQUIV_RELEASE)/in/synth.v --port scan_out
	$(call prove,$(EQUIV_RELEASE),tools/eco_equivalence_netlist.yaml,in/release12.v,in/synth.v)
