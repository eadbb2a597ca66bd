# ==============================================================================
# flow.mk : synthesis and layout targets of npusch_rx
# ==============================================================================
# Each stage is redone when the content of its inputs changes. A stage's stamp
# holds the hash of its own files and of the stamp before it, and is rewritten
# only when that hash changes, so dates play no part.

DESIGN_TOP    ?= npusch_rx
FLOW_BUILD    ?= build/flow
SYNTH_NETLIST ?= $(FLOW_BUILD)/synth.v
SYNTH_SDC     ?= constraints/func.sdc
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
CONSTRAINTS   := $(wildcard constraints/*.sdc)
FLOW_COMMON   := flow/settings.tcl flow/common.tcl
PICTURE       := doc/layout.png

include tools/tools.mk

.PHONY: synth floorplan place timing picture check_floorplan early FORCE

synth:           $(SYNTH_NETLIST)
floorplan:       $(FLOW_BUILD)/grid.odb
place:           $(FLOW_BUILD)/detail_place.odb
timing:          $(FLOW_BUILD)/reports/timing.stamp
picture:         $(PICTURE)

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
$(FLOW_BUILD)/detail_place.hash:  $(FLOW_BUILD)/scan_stitch.hash   flow/detail_place.tcl  $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/timing.hash:        $(FLOW_BUILD)/detail_place.hash  flow/timing.tcl        $(STAGE_INPUTS) FORCE
	$(write_stamp)
$(FLOW_BUILD)/picture.hash:       $(FLOW_BUILD)/detail_place.hash  flow/picture.tcl       $(FLOW_COMMON) FORCE
	$(write_stamp)

# Each stage reads the database of the one before
$(FLOW_BUILD)/floorplan.odb:         | $(SYNTH_NETLIST)
$(FLOW_BUILD)/macros.odb:            | $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/pins.odb:              | $(FLOW_BUILD)/macros.odb
$(FLOW_BUILD)/grid.odb:              | $(FLOW_BUILD)/pins.odb
$(FLOW_BUILD)/scan_swap.odb:         | $(FLOW_BUILD)/grid.odb
$(FLOW_BUILD)/global_place.odb:      | $(FLOW_BUILD)/scan_swap.odb
$(FLOW_BUILD)/scan_stitch.odb:       | $(FLOW_BUILD)/global_place.odb
$(FLOW_BUILD)/detail_place.odb:      | $(FLOW_BUILD)/scan_stitch.odb
$(FLOW_BUILD)/reports/timing.stamp:  | $(FLOW_BUILD)/detail_place.odb

# ------------------------------------------------------------------------------
# Picture and checks
# ------------------------------------------------------------------------------
$(PICTURE): $(FLOW_BUILD)/picture.hash | $(FLOW_BUILD)/detail_place.odb
	@mkdir -p $(@D)
	FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_BUILD)/detail_place.def LAYOUT_PICTURE=$@ \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

check_floorplan: $(FLOW_BUILD)/detail_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOW_BUILD)/floorplan.def --placed $(FLOW_BUILD)/detail_place.def

early: $(FLOW_BUILD)/detail_place.odb
	signoff run signoff/npusch_rx.toml -j 8 --early $(FLOW_BUILD)/detail_place.def --out $(FLOW_BUILD)/signoff_early

FORCE:
