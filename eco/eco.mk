# ==============================================================================
# eco.mk : late changes applied to copies of the routed base
# ==============================================================================
# Stamps work as in flow/flow.mk, so a stage is redone only when the content
# of its inputs changes.

ECOS := eco1 eco2 metal

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------
# FROM is the tree that the copy starts from, TREE the files whose content
# stands for it, START the folder of the start database and its parasitics,
# CONE a module that is synthesized alone for the stage, CONE_TABLE the
# variable that holds its cells for the stage, and INPUTS further files that
# the stage reads.
ECO1_FROM       := .
ECO1_TREE       := $(shell find rtl tb tests model -type f -not -path '*/__pycache__/*' | sort) design.json
ECO1_START      := build/flow
ECO1_SCRIPT     := flow/eco_scale.tcl
ECO1_CONE       := extrinsic_scale
ECO1_CONE_TABLE := scale_cells
ECO1_INPUTS     := build/eco1/cone_tables.tcl flow/eco_checks.tcl flow/eco_edits.tcl

ECO2_FROM       := build/eco1/src
ECO2_TREE       := build/eco1/src.hash
ECO2_START      := build/eco1
ECO2_SCRIPT     := flow/eco_hold.tcl
ECO2_CONE       :=
ECO2_CONE_TABLE :=
ECO2_INPUTS     := build/eco2/cone_tables.tcl flow/eco_checks.tcl flow/eco_edits.tcl

# Both changes in metal alone on the base. The sources are those of the
# second change, which carry the first too. Each cone is mapped onto the spare
# kinds, and the stage binds its cells to spares of the base.
METAL_FROM      := build/eco2/src
METAL_TREE      := build/eco2/src.hash
METAL_START     := build/flow
METAL_SCRIPT    := flow/eco_metal.tcl
METAL_INPUTS    := build/metal/cone_tables.tcl flow/eco_checks.tcl flow/eco_edits.tcl
METAL_FROM_READY := build/eco2/design.json
METAL_FABRIC_CONES := extrinsic_scale:build/metal/src/rtl/extrinsic_scale.sv:eco/metal/scale.sdc:scale_cells \
                      loop_control_patch:eco/eco2/cones.sv:eco/eco2/cones.sdc:threshold_cells \
                      frequency_hold_patch:eco/eco2/cones.sv:eco/eco2/cones.sdc:hold_cells

# Patch cones of the second change, each with the table that the stage reads
ECO2_PATCH_CONES := loop_control_patch:threshold_cells frequency_hold_patch:hold_cells
ECO2_PATCH_SDC   := eco/eco2/cones.sdc

ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
METAL_PATCHES :=

# The second copy starts from the first
ECO2_FROM_READY := build/eco1/design.json

# A cone is timed against the clock of the SISO
CONE_PERIOD_NS := $(shell $(PYTHON) -c 'import json; \
    print([clock["period_ns"] for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "clk"][0])')

.PHONY: ecos $(ECOS) $(addsuffix _route_check,$(ECOS)) $(addsuffix _grid,$(ECOS)) $(addsuffix _tests,$(ECOS))

ecos: $(ECOS)

# ------------------------------------------------------------------------------
# Rules of one change
# ------------------------------------------------------------------------------
# $(call eco_rules,NAME,VARIABLE_PREFIX). The copy's design file is written
# as seen from the repository's root, where sign-off runs.
define eco_rules
build/$(1)/src.hash: $($(2)_TREE) $($(2)_PATCHES) FORCE
	$$(write_stamp)

build/$(1)/design.json: build/$(1)/src.hash scripts/eco_design.py | $($(2)_FROM_READY)
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src
	tar -c -C $($(2)_FROM) --exclude=__pycache__ rtl tb tests model design.json | tar -x -C build/$(1)/src
	for patch in $($(2)_PATCHES); do \
	    echo "$(1): $$$$patch"; \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet -d build/$(1)/src -i $(CURDIR)/$$$$patch \
	        || { echo "$(1): $$$$patch does not apply"; exit 1; }; \
	done
	cd build/$(1)/src && $(PYTHON) model/gen_cases.py > ../cases.log 2>&1 || { tail -20 ../cases.log; exit 1; }
	$(PYTHON) scripts/eco_design.py build/$(1)/src > $$@.next
	mv $$@.next $$@

build/$(1)/start.hash: $($(2)_START)/final.odb $($(2)_START)/final_slow.spef $($(2)_START)/final_fast.spef \
                       $($(2)_START)/scan_chains.txt FORCE
	$$(write_stamp)

# The stage may write its own scan chains, where new flops join them
build/$(1)/start.odb: build/$(1)/start.hash
	cp $($(2)_START)/final.odb $$@
	cp $($(2)_START)/scan_chains.txt build/$(1)/scan_chains.txt

build/$(1)/stage.hash: build/$(1)/start.hash $($(2)_SCRIPT) $($(2)_INPUTS) $(ROUTE_INPUTS) FORCE
	$$(write_stamp)
build/$(1)/extract.hash: build/$(1)/stage.hash flow/extract.tcl $(ROUTE_INPUTS) FORCE
	$$(write_stamp)
build/$(1)/route_report.hash: build/$(1)/extract.hash flow/route_report.tcl $(ROUTE_INPUTS) FORCE
	$$(write_stamp)
build/$(1)/gds.hash: build/$(1)/stage.hash scripts/merge_gds.py $(FLOW_COMMON) FORCE
	$$(write_stamp)

build/$(1)/final_fast.spef: build/$(1)/final_slow.spef ;
build/$(1)/scan_chains.txt: build/$(1)/final.odb ;

build/$(1)/final.gds: build/$(1)/gds.hash | build/$(1)/final.odb
	$(PYTHON) scripts/merge_gds.py --def build/$(1)/final.def --out $$@ > build/$(1)/gds.log 2>&1 \
	    || { tail -20 build/$(1)/gds.log; rm -f $$@; exit 1; }

$(1)_route_check: build/$(1)/reports/route/report.stamp
	$(PYTHON) scripts/check_route.py --reports build/$(1)/reports/route --pending signoff/pending

$(1)_grid: build/$(1)/final.odb $($(2)_START)/final.odb
	$(PYTHON) scripts/compare_grid.py --start $($(2)_START)/final.def --changed build/$(1)/final.def

$(1): build/$(1)/design.json build/$(1)/synth.v build/$(1)/final.gds $(1)_route_check $(1)_grid

# Model tests and unit benches of the changed copy. The store benches hold
# the base's gated units to release 1.0, whose function a late change alters
# on purpose, so they run on the base alone.
$(1)_tests: build/$(1)/design.json | $(PYTEST_READY)
	cd build/$(1)/src && $(PYTEST) -q -p no:cacheprovider tests/model
	$(MAKE) --no-print-directory unit UNIT_ROOT=build/$(1)/src/tests/unit UNIT_BUILD=build/$(1)/unit \
	    UNIT_SKIP='stores_*'
endef

# ------------------------------------------------------------------------------
# Cone of a module synthesized alone
# ------------------------------------------------------------------------------
define eco_table_rules
build/$(1)/cone_tables.tcl: build/$(1)/cone.v scripts/cone_table.py scripts/netlist.py
	$(PYTHON) scripts/cone_table.py $$< $($(2)_CONE_TABLE) > $$@.next
	mv $$@.next $$@
endef

include tools/eco.mk

$(eval $(call eco_rules,eco1,ECO1))
$(eval $(call eco_tool_rules,eco1,ECO1))
$(eval $(call eco_cone_rules,eco1,ECO1))
$(eval $(call eco_table_rules,eco1,ECO1))
$(eval $(call eco_rules,eco2,ECO2))
$(eval $(call eco_tool_rules,eco2,ECO2))
$(eval $(call eco_patch_rules,eco2,ECO2))
$(eval $(call eco_rules,metal,METAL))
$(eval $(call eco_tool_rules,metal,METAL))
$(eval $(call eco_fabric_rules,metal,METAL))
