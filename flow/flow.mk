# ==============================================================================
# flow.mk : synthesis and layout targets of npusch_rx
# ==============================================================================
# Each stage is redone when the content of its inputs changes. A stage's stamp
# holds the hash of its own files and of the stamp before it, and is rewritten
# only when that hash changes, so dates play no part.

DESIGN_TOP    ?= npusch_rx
FLOW_BUILD    ?= build/flow
SYNTH_NETLIST ?= $(FLOW_BUILD)/synth.v
REVISION_BUILD ?= $(FLOW_BUILD)
SYNTH_SDC     ?= constraints/func.sdc
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS   := $(wildcard constraints/*.sdc)
FLOW_COMMON   := flow/settings.tcl flow/common.tcl
PICTURE       := doc/layout.png
PLACE_PICTURE := $(FLOW_BUILD)/placed.png

include tools/tools.mk
include tools/macro_load.mk

.PHONY: synth floorplan place timing picture check_floorplan early FORCE
.PHONY: cts global_route route gds route_report route_check check_clock_tree check_clock_tree_routed placed_picture

synth:           $(SYNTH_NETLIST)
floorplan:       $(FLOW_BUILD)/grid.odb
place:           $(FLOW_BUILD)/detail_place.odb
timing:          $(FLOW_BUILD)/reports/timing.stamp
picture:         $(PICTURE)
placed_picture:  $(PLACE_PICTURE)
cts:             $(FLOW_BUILD)/cts.odb
global_route:    $(FLOW_BUILD)/global_route.odb
route:           $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds
gds:             $(FLOW_BUILD)/final.gds
route_report:    $(FLOW_BUILD)/reports/route/report.stamp

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's/ .*//' | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; fi
endef

$(FLOW_BUILD)/synth.hash:         $(RTL_FILES)                     $(CONSTRAINTS)         $(SYNTH_SCRIPT) FORCE
	$(write_stamp)

STAGE_INPUTS := $(FLOW_COMMON) $(CONSTRAINTS) $(PNR_SCRIPTS)

$(FLOW_BUILD)/floorplan.hash:     $(FLOW_BUILD)/synth.hash         flow/floorplan.tcl     $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/macros.hash:        $(FLOW_BUILD)/floorplan.hash     flow/macros.tcl        $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/pins.hash:          $(FLOW_BUILD)/macros.hash        flow/pins.tcl          $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/grid.hash:          $(FLOW_BUILD)/pins.hash          flow/grid.tcl          $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/scan_swap.hash:     $(FLOW_BUILD)/grid.hash          flow/scan_swap.tcl     $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/global_place.hash:  $(FLOW_BUILD)/scan_swap.hash     flow/global_place.tcl  $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/scan_stitch.hash:   $(FLOW_BUILD)/global_place.hash  flow/scan_stitch.tcl   $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/static_nets.hash:   $(FLOW_BUILD)/scan_stitch.hash   flow/static_nets.tcl   flow/static_trees.tcl $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/spares.hash:        $(FLOW_BUILD)/static_nets.hash   flow/spares.tcl        $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/detail_place.hash:  $(FLOW_BUILD)/spares.hash        flow/detail_place.tcl  $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/timing.hash:        $(FLOW_BUILD)/detail_place.hash  flow/timing.tcl        $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/picture.hash:       $(FLOW_BUILD)/detail_place.hash  flow/picture.tcl       $(FLOW_COMMON) FORCE
	$(write_stamp)
$(FLOW_BUILD)/route_picture.hash: $(FLOW_BUILD)/final.hash         flow/route_picture.tcl $(FLOW_COMMON) FORCE
	$(write_stamp)

ROUTE_INPUTS := $(STAGE_INPUTS) flow/corners.tcl

$(FLOW_BUILD)/cts.hash:           $(FLOW_BUILD)/detail_place.hash  flow/cts.tcl flow/eco_checks.tcl flow/eco_edits.tcl $(ROUTE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/global_route.hash:  $(FLOW_BUILD)/cts.hash           flow/global_route.tcl  $(ROUTE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/detail_route.hash:  $(FLOW_BUILD)/global_route.hash  flow/detail_route.tcl  $(ROUTE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/eco.hash:           $(FLOW_BUILD)/detail_route.hash  flow/eco.tcl flow/clock_balance.tcl $(ROUTE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/final.hash:         $(FLOW_BUILD)/eco.hash           flow/final.tcl         $(ROUTE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/gds.hash:           $(FLOW_BUILD)/final.hash         scripts/merge_gds.py   $(FLOW_COMMON) FORCE
	$(write_stamp)
$(FLOW_BUILD)/extract.hash:       $(FLOW_BUILD)/final.hash         flow/extract.tcl       $(ROUTE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/route_report.hash:  $(FLOW_BUILD)/extract.hash       flow/route_report.tcl  $(ROUTE_INPUTS) FORCE
	$(write_stamp)

# Files that a stage writes beside its database
$(FLOW_BUILD)/scan_chains.txt: $(FLOW_BUILD)/scan_stitch.odb ;
$(FLOW_BUILD)/final_fast.spef: $(FLOW_BUILD)/final_slow.spef ;

# Each stage reads the database of the one before
$(FLOW_BUILD)/floorplan.odb:         | $(SYNTH_NETLIST)
$(FLOW_BUILD)/macros.odb:            | $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/pins.odb:              | $(FLOW_BUILD)/macros.odb
$(FLOW_BUILD)/grid.odb:              | $(FLOW_BUILD)/pins.odb
$(FLOW_BUILD)/scan_swap.odb:         | $(FLOW_BUILD)/grid.odb
$(FLOW_BUILD)/global_place.odb:      | $(FLOW_BUILD)/scan_swap.odb
$(FLOW_BUILD)/scan_stitch.odb:       | $(FLOW_BUILD)/global_place.odb
$(FLOW_BUILD)/static_nets.odb:       | $(FLOW_BUILD)/scan_stitch.odb
$(FLOW_BUILD)/spares.odb:            | $(FLOW_BUILD)/static_nets.odb
$(FLOW_BUILD)/detail_place.odb:      | $(FLOW_BUILD)/spares.odb
$(FLOW_BUILD)/reports/timing.stamp:  | $(FLOW_BUILD)/detail_place.odb
$(FLOW_BUILD)/cts.odb:               | $(FLOW_BUILD)/detail_place.odb
$(FLOW_BUILD)/global_route.odb:      | $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/detail_route.odb:      | $(FLOW_BUILD)/global_route.odb
$(FLOW_BUILD)/eco.odb:               | $(FLOW_BUILD)/detail_route.odb
$(FLOW_BUILD)/final.odb:             | $(FLOW_BUILD)/eco.odb

# ------------------------------------------------------------------------------
# Picture and checks
# ------------------------------------------------------------------------------
$(PLACE_PICTURE): $(FLOW_BUILD)/picture.hash | $(FLOW_BUILD)/detail_place.odb
	@mkdir -p $(@D)
	FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/detail_place.def LAYOUT_PICTURE=$@ \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

$(PICTURE): $(FLOW_BUILD)/route_picture.hash | $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/final.def \
	LAYOUT_PICTURE=$(FLOW_BUILD)/route_picture.png \
	    openroad -exit -no_init flow/route_picture.tcl > $(FLOW_BUILD)/route_picture.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/route_picture.log; exit 1; }
	convert $(FLOW_BUILD)/route_picture.png -colors $$(sed -n 's/^set route_picture_colours *//p' flow/settings.tcl) PNG8:$@

check_floorplan: $(FLOW_BUILD)/detail_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOW_BUILD)/floorplan.def --placed $(FLOW_BUILD)/detail_place.def

# ------------------------------------------------------------------------------
# Static nets
# ------------------------------------------------------------------------------
# Trees of scan_en and the resets, tie cells, reset timing and what the
# repair buffers serve, for each built stage of STATIC_STAGES. The report
# fails where a tree breaks its depth or fanout limit or a tie has buffers.
STATIC_STAGES ?= detail_place global_route

.PHONY: static_report
static_report: $(if $(filter final,$(STATIC_STAGES)),$(FLOW_BUILD)/final_slow.spef $(FLOW_BUILD)/final_fast.spef)
	@mkdir -p $(FLOW_BUILD)/reports
	@for stage in $(STATIC_STAGES); do \
	    test -f $(FLOW_BUILD)/$$stage.odb || { echo "static_report: no $(FLOW_BUILD)/$$stage.odb"; exit 1; }; \
	    FLOW_BUILD=$(FLOW_BUILD) FLOW_HOOKS=$(PNR_HOOKS) STATIC_STAGE=$$stage \
	        $(PNR_TOOL) -exit flow/static_report.tcl > $(FLOW_BUILD)/reports/static_$$stage.log 2>&1; \
	    status=$$?; \
	    grep "^static_report: check" $(FLOW_BUILD)/reports/static_$$stage.log \
	        || tail -5 $(FLOW_BUILD)/reports/static_$$stage.log; \
	    [ $$status -eq 0 ] || { echo "static_report: $$stage failed"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Final views and route checks
# ------------------------------------------------------------------------------
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.hash | $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/merge_gds.py --def $(FLOW_BUILD)/final.def --out $@ > $(FLOW_BUILD)/gds.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/gds.log; rm -f $@; exit 1; }

# REVISION_BUILD selects a routed revision other than the base, whose own
# make rules build its reports.
route_check: $(REVISION_BUILD)/reports/route/report.stamp
	$(PYTHON) scripts/check_route.py --reports $(REVISION_BUILD)/reports/route --pending signoff/pending

early: $(FLOW_BUILD)/detail_place.odb
	signoff run signoff/npusch_rx.toml -j 8 --early $(FLOW_BUILD)/detail_place.def --out $(FLOW_BUILD)/signoff_early

FORCE:
