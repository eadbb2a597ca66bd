# ==============================================================================
# views.mk : hand-off views of each routed revision
# ==============================================================================
# Included after flow/flow.mk, whose write_stamp, FORCE and PNR_TOOL it uses.
# The routed files of a revision are read by content and never rebuilt here.

VIEWS_ROOT        ?= build/views
VIEWS_SOURCE_base ?= build/flow
VIEWS_SOURCE_eco2 ?= build/eco2
VIEWS_SOURCE_metal ?= build/metal
VIEWS_REVISIONS   ?= base $(if $(wildcard $(VIEWS_SOURCE_metal)/final.odb),metal)
VIEWS_THREADS     ?=
VIEWS_TOP         := npusch_rx
VIEWS_SCRIPT      := flow/views.tcl
VIEWS_LAYOUT      := $(VIEWS_SCRIPT) flow/settings.tcl flow/common.tcl
VIEWS_TIMING      := $(VIEWS_LAYOUT) $(wildcard constraints/*.sdc)
VIEWS_ROUTED      := final.odb final.v final.gds final_slow.spef final_fast.spef

.PHONY: views

views: $(foreach revision,$(VIEWS_REVISIONS),$(VIEWS_ROOT)/$(revision)/stamps/checked)

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# $(call views_session,SOURCE,VIEWS,STEP,SETTINGS) runs one step of views.tcl.
# A failed step leaves no view behind.
define views_session
	@mkdir -p $(2)/logs
	@start=$$(date +%s); \
	FLOW_BUILD=$(1) VIEWS_DIR=$(2) VIEWS_THREADS=$(VIEWS_THREADS) $(4) \
	    $(PNR_TOOL) -exit $(VIEWS_SCRIPT) > $(2)/logs/$(3).log 2>&1 \
	    || { tail -20 $(2)/logs/$(3).log; rm -f $@; exit 1; }; \
	echo "views: $(notdir $(2)) $(3), $$(( $$(date +%s) - start )) s"
endef

# Checks print every verdict, also when one fails
define views_check
	@mkdir -p $(2)/logs
	@start=$$(date +%s); \
	FLOW_BUILD=$(1) VIEWS_DIR=$(2) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_STEP=$(3) \
	    $(PNR_TOOL) -exit $(VIEWS_SCRIPT) > $(2)/logs/$(3).log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL) " $(2)/logs/$(3).log || status=1; \
	grep -q "^views: all checks passed" $(2)/logs/$(3).log || status=1; \
	if [ $$status -ne 0 ]; then tail -5 $(2)/logs/$(3).log; exit 1; fi; \
	echo "views: $(notdir $(2)) $(3), $$(( $$(date +%s) - start )) s"
endef

define views_copy
	@cp $(1) $@.next && cmp -s $(1) $@.next && mv $@.next $@ \
	    || { rm -f $@.next $@; echo "views: copy of $(1) failed"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Views of one revision
# ------------------------------------------------------------------------------
# $(call views_revision,REVISION,SOURCE). Every target is named, so that make
# keeps the stamps between calls.
define views_revision
views_$(1)_dir    := $(VIEWS_ROOT)/$(1)
views_$(1)_stamps := $(VIEWS_ROOT)/$(1)/stamps
views_$(1)_sums   := $$(addprefix $$(views_$(1)_stamps)/,$(addsuffix .sum,$(VIEWS_ROUTED)))
views_$(1)_files  := $$(addprefix $$(views_$(1)_dir)/$(VIEWS_TOP), .gds .lef .v \
    _slow.lib _typ.lib _fast.lib _slow.spef _typ.spef _fast.spef .func.sdc .shift.sdc)

# Routed files, hashed on every call
$$(views_$(1)_sums): $$(views_$(1)_stamps)/%.sum: FORCE
	@mkdir -p $$(@D)
	@test -s $(2)/$$* || { echo "views: $(2)/$$* is missing or empty"; exit 1; }
	@sha256sum < $(2)/$$* > $$@.next
	@if cmp -s $$@.next $$@; then rm -f $$@.next; else mv $$@.next $$@; fi

$$(views_$(1)_stamps)/abstract.hash: $$(views_$(1)_stamps)/final.odb.sum $(VIEWS_LAYOUT) FORCE
	$$(write_stamp)
$$(views_$(1)_stamps)/extract.hash: $$(views_$(1)_stamps)/final.odb.sum $(VIEWS_LAYOUT) FORCE
	$$(write_stamp)
$$(foreach corner,slow typ fast,$$(views_$(1)_stamps)/liberty_$$(corner).hash): \
$$(views_$(1)_stamps)/liberty_%.hash: $$(views_$(1)_dir)/$(VIEWS_TOP)_%.spef $$(views_$(1)_stamps)/final.odb.sum $(VIEWS_TIMING) FORCE
	$$(write_stamp)
$$(foreach mode,func shift,$$(views_$(1)_stamps)/sdc_$$(mode).hash): \
$$(views_$(1)_stamps)/sdc_%.hash: $$(views_$(1)_dir)/$(VIEWS_TOP)_slow.spef $$(views_$(1)_stamps)/final.odb.sum $(VIEWS_TIMING) FORCE
	$$(write_stamp)

# Copies
$$(views_$(1)_dir)/$(VIEWS_TOP).gds: $$(views_$(1)_stamps)/final.gds.sum
	$$(call views_copy,$(2)/final.gds)
$$(views_$(1)_dir)/$(VIEWS_TOP).v: $$(views_$(1)_stamps)/final.v.sum
	$$(call views_copy,$(2)/final.v)
$$(views_$(1)_dir)/$(VIEWS_TOP)_slow.spef: $$(views_$(1)_stamps)/final_slow.spef.sum
	$$(call views_copy,$(2)/final_slow.spef)
$$(views_$(1)_dir)/$(VIEWS_TOP)_fast.spef: $$(views_$(1)_stamps)/final_fast.spef.sum
	$$(call views_copy,$(2)/final_fast.spef)

# Layout sessions
$$(views_$(1)_dir)/$(VIEWS_TOP).lef: $$(views_$(1)_stamps)/abstract.hash
	$$(call views_session,$(2),$$(views_$(1)_dir),abstract,VIEWS_STEP=abstract)
$$(views_$(1)_dir)/$(VIEWS_TOP)_typ.spef: $$(views_$(1)_stamps)/extract.hash
	$$(call views_session,$(2),$$(views_$(1)_dir),extract,VIEWS_STEP=extract)
$$(foreach corner,slow typ fast,$$(views_$(1)_dir)/$(VIEWS_TOP)_$$(corner).lib): \
$$(views_$(1)_dir)/$(VIEWS_TOP)_%.lib: $$(views_$(1)_stamps)/liberty_%.hash
	$$(call views_session,$(2),$$(views_$(1)_dir),liberty_$$*,VIEWS_STEP=liberty VIEWS_CORNER=$$*)
$$(foreach mode,func shift,$$(views_$(1)_dir)/$(VIEWS_TOP).$$(mode).sdc): \
$$(views_$(1)_dir)/$(VIEWS_TOP).%.sdc: $$(views_$(1)_stamps)/sdc_%.hash
	$$(call views_session,$(2),$$(views_$(1)_dir),sdc_$$*,VIEWS_STEP=sdc VIEWS_MODE=$$*)

# Read back, once for each new set of views
$$(views_$(1)_stamps)/checked: $$(views_$(1)_files) $(VIEWS_TIMING)
	$$(call views_check,$(2),$$(views_$(1)_dir),check_abstract)
	$$(call views_check,$(2),$$(views_$(1)_dir),check_netlist)
	@touch $$@
endef

$(foreach revision,$(VIEWS_REVISIONS),$(if $(VIEWS_SOURCE_$(revision)),,$(error views: no folder for revision '$(revision)')))
$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_revision,$(revision),$(VIEWS_SOURCE_$(revision)))))
