# Physical flow through placement, one target per stage and level

FLOW_LEVELS = asu_bank asu_ingress
SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
            $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib

# Macros of each level
macro_libs_asu_bank = $(SRAM_LIBS)
macro_libs_asu_ingress =

# The ingress takes the bank's width.
floorplan_needs_asu_ingress = build/asu_bank/3_scan.odb

design_json = designs/$(1).json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("macros/")))' $(call design_json,$(1)) 2>/dev/null)
slvt_asu_bank = mixed
slvt_asu_ingress = mixed

# Run one stage script in the router, logging beside its database.
# $(1) level, $(2) script, $(3) log
define run_stage
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) $(ROUTER) flow/scripts/$(2).tcl > build/$(1)/$(3).log 2>&1 \
	  || { tail -n 40 build/$(1)/$(3).log; exit 1; }
endef

define level_rules
RTL_$(1) ?= $$(call design_files,$(1))

build/$(1)/synth.v: $$(RTL_$(1)) $$(macro_libs_$(1)) flow/constraints/$(1).func.sdc tools/synth.tcl tools/synth_summary.tcl
	mkdir -p build/$(1)
	$$(SYNTHESIZE) $(1) build/$(1) flow/constraints/$(1).func.sdc $$(slvt_$(1)) "$$(macro_libs_$(1))" "$$(blocks_$(1))" -- $$(RTL_$(1)) > build/$(1)/1_synth.log 2>&1 \
	  || { tail -n 40 build/$(1)/1_synth.log; exit 1; }
	tclsh tools/synth_summary.tcl $(1) build/$(1) > build/$(1)/synth_summary.txt
	cat build/$(1)/synth_summary.txt

build/$(1)/2_floorplan.odb: build/$(1)/synth.v $$(floorplan_needs_$(1)) flow/$(1).cfg.tcl \
                            flow/scripts/setup.tcl flow/scripts/floorplan.tcl flow/scripts/bank_macros.tcl
	$$(call run_stage,$(1),floorplan,2_floorplan)

build/$(1)/3_scan.odb: build/$(1)/2_floorplan.odb flow/scripts/scan_swap.tcl
	$$(call run_stage,$(1),scan_swap,3_scan)

build/$(1)/4_pdn.odb: build/$(1)/3_scan.odb flow/scripts/power_grid.tcl
	$$(call run_stage,$(1),power_grid,4_pdn)

build/$(1)/5_place.odb: build/$(1)/4_pdn.odb flow/scripts/global_place.tcl flow/scripts/spares.tcl
	$$(call run_stage,$(1),global_place,5_place)

build/$(1)/6_stitch.odb: build/$(1)/5_place.odb flow/scripts/scan_stitch.tcl
	$$(call run_stage,$(1),scan_stitch,6_stitch)

build/$(1)/7_detail.odb: build/$(1)/6_stitch.odb flow/scripts/detail_place.tcl
	$$(call run_stage,$(1),detail_place,7_detail)

build/$(1)/7_detail.png: build/$(1)/7_detail.odb flow/scripts/picture.tcl
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) $$(LAYOUT_VIEWER) flow/scripts/picture.tcl > build/$(1)/7_picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/7_picture.log; exit 1; }

$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-scan: build/$(1)/3_scan.odb
$(1)-pdn: build/$(1)/4_pdn.odb
$(1)-place: build/$(1)/5_place.odb
$(1)-stitch: build/$(1)/6_stitch.odb
$(1)-detail: build/$(1)/7_detail.odb
$(1)-picture: build/$(1)/7_detail.png
$(1)-equivalence: build/$(1)/6_stitch.odb
	$$(EQUIVALENCE) $(1) build/$(1)/6_stitch.v $$(RTL_$(1))

$(1)-check-floorplan: build/$(1)/7_detail.odb
	CHECK_LEVEL=$(1) CHECK_DEF=build/$(1)/7_detail.def openroad -exit -no_init scripts/check_floorplan.tcl

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-stitch $(1)-detail $(1)-picture
.PHONY: $(1)-equivalence $(1)-check-floorplan
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# The bank's flow through global placement and stitching, as CI runs it
flow-ci: asu_bank-stitch asu_bank-equivalence asu_bank-check-floorplan
.PHONY: flow-ci
