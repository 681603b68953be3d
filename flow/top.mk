# Top level physical flow, with the partitions as blocks

ifndef ROUTER
include tools/tools.mk
endif

TOP = asu_top
TOP_BUILD = build/$(TOP)
TOP_PARTITIONS = asu_ingress asu_bank
TOP_ABSTRACTS = $(TOP_BUILD)/abstracts
ABSTRACT_CORNERS = slow typical fast

# A partition's views come from its routed database (12_views) once it has
# them, and until then from an abstract of this stage of its flow.
PARTITION_STAGE ?= 7_detail
view_source = $(if $(wildcard build/$(1)/12_views/$(1)_slow.lib),routed,placed)

TOP_SDC = flow/constraints/$(TOP).func.sdc
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("macros/")))')
TOP_VIEWS = $(foreach partition,$(TOP_PARTITIONS),$(TOP_ABSTRACTS)/$(partition).lef $(TOP_ABSTRACTS)/$(partition)_slow.lib)
TOP_ALL_VIEWS = $(foreach partition,$(TOP_PARTITIONS),$(TOP_ABSTRACTS)/$(partition).lef \
                  $(foreach corner,$(ABSTRACT_CORNERS),$(TOP_ABSTRACTS)/$(partition)_$(corner).lib))
TOP_SETUP = flow/$(TOP).cfg.tcl flow/scripts/setup.tcl $(TOP_SDC)

# Run one stage script of the top in the router, logging beside its database.
# $(1) script, $(2) log
define run_top_stage
	FLOW_LEVEL=$(TOP) FLOW_BUILD=$(TOP_BUILD) $(ROUTER) flow/scripts/$(1).tcl > $(TOP_BUILD)/$(2).log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/$(2).log; exit 1; }
endef

# Write one timing view of a partition, each corner in a session of its own.
# $(1) partition, $(2) corner
define run_abstract
	mkdir -p $(TOP_ABSTRACTS)
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) ABSTRACT_CORNER=$(2) ABSTRACT_SOURCE=build/$(1)/$(PARTITION_STAGE).odb \
	  ABSTRACT_DIR=$(TOP_ABSTRACTS) $(ROUTER) flow/scripts/abstract.tcl > $(TOP_ABSTRACTS)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(TOP_ABSTRACTS)/$(1)_$(2).log; exit 1; }
endef

define abstract_rules_placed
$(TOP_ABSTRACTS)/$(1).lef $(TOP_ABSTRACTS)/$(1)_slow.lib &: build/$(1)/$(PARTITION_STAGE).odb flow/scripts/abstract.tcl flow/constraints/$(1).func.sdc flow/$(1).cfg.tcl
	$$(call run_abstract,$(1),slow)

$(TOP_ABSTRACTS)/$(1)_typical.lib: build/$(1)/$(PARTITION_STAGE).odb flow/scripts/abstract.tcl flow/constraints/$(1).func.sdc flow/$(1).cfg.tcl
	$$(call run_abstract,$(1),typical)

$(TOP_ABSTRACTS)/$(1)_fast.lib: build/$(1)/$(PARTITION_STAGE).odb flow/scripts/abstract.tcl flow/constraints/$(1).func.sdc flow/$(1).cfg.tcl
	$$(call run_abstract,$(1),fast)
endef

# Take the routed partition's LEF and its timing view of each corner as they are
define abstract_rules_routed
$(TOP_ABSTRACTS)/$(1).lef: build/$(1)/12_views/$(1).lef
	mkdir -p $(TOP_ABSTRACTS)
	cp -p $$< $$@

$(foreach corner,$(ABSTRACT_CORNERS),$(TOP_ABSTRACTS)/$(1)_$(corner).lib: build/$(1)/12_views/$(1)_$(corner).lib
	mkdir -p $(TOP_ABSTRACTS)
	cp -p $$< $$@
)
endef

$(foreach partition,$(TOP_PARTITIONS),$(eval $(call abstract_rules_$(call view_source,$(partition)),$(partition))))

# Synthesis of the top's own logic, with the partitions as black boxes
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/synth_summary.tcl
	mkdir -p $(TOP_BUILD)
	$(SYNTHESIZE) $(TOP) $(TOP_BUILD) $(TOP_SDC) mixed "" "$(TOP_PARTITIONS)" -- $(TOP_RTL) > $(TOP_BUILD)/1_synth.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/1_synth.log; exit 1; }
	tclsh tools/synth_summary.tcl $(TOP) $(TOP_BUILD) > $(TOP_BUILD)/synth_summary.txt
	cat $(TOP_BUILD)/synth_summary.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_VIEWS) $(TOP_SETUP) flow/scripts/top_floorplan.tcl
	$(call run_top_stage,top_floorplan,2_floorplan)

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/2_floorplan.odb flow/scripts/scan_swap.tcl
	$(call run_top_stage,scan_swap,3_scan)

$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/3_scan.odb flow/scripts/top_power_grid.tcl
	$(call run_top_stage,top_power_grid,4_pdn)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_pdn.odb flow/scripts/top_place.tcl flow/scripts/spares.tcl
	$(call run_top_stage,top_place,5_place)

$(TOP_BUILD)/6_stitch.odb: $(TOP_BUILD)/5_place.odb flow/scripts/top_scan_stitch.tcl
	$(call run_top_stage,top_scan_stitch,6_stitch)

$(TOP_BUILD)/7_detail.odb: $(TOP_BUILD)/6_stitch.odb flow/scripts/detail_place.tcl flow/scripts/top_report.tcl
	$(call run_top_stage,detail_place,7_detail)
	$(call run_top_stage,top_report,7_report)

$(TOP_BUILD)/7_detail.png: $(TOP_BUILD)/7_detail.odb flow/scripts/picture.tcl
	FLOW_LEVEL=$(TOP) FLOW_BUILD=$(TOP_BUILD) $(LAYOUT_VIEWER) flow/scripts/picture.tcl > $(TOP_BUILD)/7_picture.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/7_picture.log; exit 1; }

# Back end: clock tree, repair, routing, final layout and GDS
TOP_CORNER_SETUP = flow/scripts/top_corners.tcl $(TOP_ALL_VIEWS)
TOP_PARTITION_GDS = $(foreach partition,$(TOP_PARTITIONS),build/$(partition)/final.gds)

$(TOP_BUILD)/8_cts.odb: $(TOP_BUILD)/7_detail.odb flow/scripts/top_cts.tcl $(TOP_CORNER_SETUP) flow/scripts/scan_leaf_stitch.tcl
	$(call run_top_stage,top_cts,8_cts)

$(TOP_BUILD)/8_repair.odb: $(TOP_BUILD)/8_cts.odb flow/scripts/top_repair.tcl
	$(call run_top_stage,top_repair,8_repair)

$(TOP_BUILD)/9_groute.odb: $(TOP_BUILD)/8_repair.odb flow/scripts/top_global_route.tcl
	$(call run_top_stage,top_global_route,9_groute)

$(TOP_BUILD)/10_route.odb: $(TOP_BUILD)/9_groute.odb flow/scripts/detail_route.tcl
	$(call run_top_stage,detail_route,10_route)

$(TOP_BUILD)/10_final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/10_route.odb flow/scripts/top_finish.tcl
	$(call run_top_stage,top_finish,10_final)

# Merge the top's cells with the partitions' routed layouts
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_PARTITION_GDS) flow/scripts/top_gds.py
	klayout -zz -r flow/scripts/top_gds.py -rd level=$(TOP) -rd build=$(TOP_BUILD) -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd views=$(TOP_ABSTRACTS) -rd partitions='$(TOP_PARTITIONS)' -rd allow_empty='fake.*' \
	  > $(TOP_BUILD)/11_gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/11_gds.log; exit 1; }

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def flow/scripts/top_picture.tcl
	FLOW_LEVEL=$(TOP) FLOW_BUILD=$(TOP_BUILD) $(LAYOUT_VIEWER) flow/scripts/top_picture.tcl > $(TOP_BUILD)/11_picture.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/11_picture.log; exit 1; }

# List the supply bumps on the M9 straps as sign-off's power sources, for
# the [power] table of the top's sign-off configuration
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/10_final.odb flow/scripts/top_bumps.tcl
	$(call run_top_stage,top_bumps,11_bumps)

$(TOP)-cts: $(TOP_BUILD)/8_cts.odb
$(TOP)-repair: $(TOP_BUILD)/8_repair.odb
$(TOP)-groute: $(TOP_BUILD)/9_groute.odb
$(TOP)-route: $(TOP_BUILD)/10_route.odb
$(TOP)-final: $(TOP_BUILD)/10_final.odb
$(TOP)-gds: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png
$(TOP)-bumps: $(TOP_BUILD)/bumps.toml

# Write the bump lists into the top's sign-off configuration
$(TOP)-bump-sources: $(TOP_BUILD)/bumps.toml flow/scripts/bump_sources.py
	python3 flow/scripts/bump_sources.py $(TOP_BUILD)/bumps.toml signoff/$(TOP).toml

# Sign-off of the routed top: timing alone between layouts, and whole
TOP_SIGNOFF_JOBS ?= 8
$(TOP)-signoff-timing: $(TOP_BUILD)/final.def
	signoff run signoff/$(TOP).toml -j $(TOP_SIGNOFF_JOBS) --only slack,electrical,clocks --out build/signoff/$(TOP)-timing

$(TOP)-signoff: $(TOP)-gds
	signoff run signoff/$(TOP).toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/$(TOP)-full

.PHONY: $(TOP)-cts $(TOP)-repair $(TOP)-groute $(TOP)-route $(TOP)-final $(TOP)-gds $(TOP)-bumps $(TOP)-bump-sources
.PHONY: $(TOP)-signoff-timing $(TOP)-signoff

$(TOP)-synth: $(TOP_BUILD)/synth.v
$(TOP)-abstracts: $(TOP_ALL_VIEWS)
$(TOP)-floorplan: $(TOP_BUILD)/2_floorplan.odb
$(TOP)-scan: $(TOP_BUILD)/3_scan.odb
$(TOP)-pdn: $(TOP_BUILD)/4_pdn.odb
$(TOP)-place: $(TOP_BUILD)/5_place.odb
$(TOP)-stitch: $(TOP_BUILD)/6_stitch.odb
$(TOP)-detail: $(TOP_BUILD)/7_detail.odb
$(TOP)-picture: $(TOP_BUILD)/7_detail.png

# Floorplan check of the placed top, from the DEF that detailed placement writes
$(TOP)-check-floorplan: $(TOP_BUILD)/7_detail.odb
	CHECK_DEF=$(TOP_BUILD)/7_detail.def openroad -exit -no_init scripts/check_top_floorplan.tcl

.PHONY: $(TOP)-synth $(TOP)-abstracts $(TOP)-floorplan $(TOP)-scan $(TOP)-pdn $(TOP)-place $(TOP)-stitch $(TOP)-detail $(TOP)-picture
.PHONY: $(TOP)-check-floorplan
