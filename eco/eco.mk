# Deferred-eviction ECO on a copy of the RTL

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH := eco/deferred_eviction.patch

# Copy the frozen RTL and apply the patch to the copy. Any hunk that needs an
# offset, fuzz or a reject fails the target, because the patch must match the
# frozen files exactly.
eco-rtl:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1 \
	  || { cat $(ECO_BUILD)/patch.log; echo "eco-rtl: $(ECO_PATCH) does not apply"; exit 1; }
	@cat $(ECO_BUILD)/patch.log
	@if grep -q '^Hunk' $(ECO_BUILD)/patch.log; then \
	  echo "eco-rtl: $(ECO_PATCH) does not apply cleanly"; exit 1; fi
	@echo "eco-rtl: patched RTL in $(ECO_SOURCE)"

# List the design files of the copy, then the bench files and the macro models,
# and run the bench as the ECO revision's
eco-bench: eco-rtl
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  print("\n".join([sys.argv[1] + "/" + f if f.startswith("rtl/") else f for f in d["files"]] + d["bench"]["files"]))' \
	  $(ECO_SOURCE) > $(ECO_BUILD)/bench.f
	ls macros/*.sv >> $(ECO_BUILD)/bench.f
	BENCH_DIR=$(ECO_BUILD)/tb BENCH_FILES=$(ECO_BUILD)/bench.f BENCH_PLUSARGS=+revision=eco tb/run_bench.sh

.PHONY: eco-rtl eco-bench

# The ECO revision of the bank is built from the routed base database and
# the synthesis of the patched RTL, in a build folder of its own
ECO_LEVEL := asu_bank
ECO_BASE := build/$(ECO_LEVEL)
ECO_DIR := build/asu_bank_eco
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(call design_files,$(ECO_LEVEL)))
ECO_ENV = FLOW_LEVEL=$(ECO_LEVEL) FLOW_BUILD=$(ECO_DIR)
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
             $(firstword $(sort $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))))) \
           $(firstword $(sort $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib))) \
           $(macro_libs_$(ECO_LEVEL))

# Run one ECO step in the router, logging beside its database
# $(1) script, $(2) log
define run_eco_step
	mkdir -p $(ECO_DIR)
	$(ECO_ENV) ECO_BASE=$(ECO_BASE) ECO_CHANGE=$(ECO_DIR)/eco_change.txt $(ROUTER) $(1) > $(ECO_DIR)/$(2).log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/$(2).log; exit 1; }
endef

# Synthesize the patched bank with the base script and settings
$(ECO_DIR)/synth.v: $(ECO_PATCH) $(RTL_$(ECO_LEVEL)) $(macro_libs_$(ECO_LEVEL)) flow/constraints/$(ECO_LEVEL).func.sdc tools/synth.tcl
	$(MAKE) --no-print-directory eco-rtl
	mkdir -p $(ECO_DIR)
	$(SYNTHESIZE) $(ECO_LEVEL) $(ECO_DIR) flow/constraints/$(ECO_LEVEL).func.sdc $(slvt_$(ECO_LEVEL)) "$(macro_libs_$(ECO_LEVEL))" "" -- $(ECO_RTL) \
	  > $(ECO_DIR)/1_synth.log 2>&1 || { tail -n 40 $(ECO_DIR)/1_synth.log; exit 1; }
	tclsh tools/synth_summary.tcl $(ECO_LEVEL)_eco $(ECO_DIR) > $(ECO_DIR)/synth_summary.txt
	cat $(ECO_DIR)/synth_summary.txt

# Derive the change from the routed netlist to the patched one, proved end
# by end before the layout is touched
$(ECO_DIR)/eco_change.txt: $(ECO_BASE)/final.v $(ECO_DIR)/synth.v eco/netlist_diff.py
	python3 eco/netlist_diff.py --base $(ECO_BASE)/final.v --patched $(ECO_DIR)/synth.v \
	  --liberty $(ECO_LIBS) --constant scan_en=0 --out $@ --report $(ECO_DIR)/eco_diff.txt \
	  > $(ECO_DIR)/eco_diff.log 2>&1 || { tail -n 40 $(ECO_DIR)/eco_diff.log; exit 1; }
	head -n 11 $(ECO_DIR)/eco_diff.txt

# Synthesize the change's gates again for delay, onto the masters of the
# base's free spares, with the arrival and required times of the routed
# base at their inputs and outputs
$(ECO_DIR)/eco_patch.v $(ECO_DIR)/eco_patch_ports.txt &: $(ECO_DIR)/eco_change.txt eco/patch_netlist.py
	python3 eco/patch_netlist.py module --change $(ECO_DIR)/eco_change.txt --liberty $(ECO_LIBS) \
	  --module $(ECO_DIR)/eco_patch.v --ports $(ECO_DIR)/eco_patch_ports.txt

$(ECO_DIR)/eco_patch.sdc $(ECO_DIR)/eco_patch_cells.txt &: $(ECO_DIR)/eco_patch_ports.txt $(ECO_BASE)/10_final.odb eco/patch_timing.tcl
	$(ECO_ENV) ECO_BASE=$(ECO_BASE) ECO_CHANGE=$(ECO_DIR)/eco_change.txt PATCH_PORTS=$(ECO_DIR)/eco_patch_ports.txt \
	  PATCH_SDC=$(ECO_DIR)/eco_patch.sdc PATCH_CELLS=$(ECO_DIR)/eco_patch_cells.txt $(ROUTER) eco/patch_timing.tcl \
	  > $(ECO_DIR)/eco_patch_timing.log 2>&1 || { tail -n 20 $(ECO_DIR)/eco_patch_timing.log; exit 1; }

$(ECO_DIR)/eco_patch_synth.v: $(ECO_DIR)/eco_patch.v $(ECO_DIR)/eco_patch.sdc $(ECO_DIR)/eco_patch_cells.txt tools/patch_synth.tcl
	$(PATCH_SYNTHESIZE) $(ECO_DIR)/eco_patch.v $(ECO_DIR)/eco_patch.sdc $(ECO_DIR)/eco_patch_cells.txt $@ \
	  > $(ECO_DIR)/eco_patch_synth.log 2>&1 || { tail -n 20 $(ECO_DIR)/eco_patch_synth.log; exit 1; }

$(ECO_DIR)/eco_change_spares.txt: $(ECO_DIR)/eco_patch_synth.v eco/patch_netlist.py
	python3 eco/patch_netlist.py merge --change $(ECO_DIR)/eco_change.txt --liberty $(ECO_LIBS) \
	  --ports $(ECO_DIR)/eco_patch_ports.txt --synthesized $(ECO_DIR)/eco_patch_synth.v --out $@

# Map it onto the routed base's spare cells, in metal alone, with spare
# buffers for new loads, faster spares for setup and spare delay cells for
# hold. Then route the rewired nets in a session of their own, every other
# net held as it is, and splice their routes into the layout.
ECO_SCRIPTS = eco/spare_change.tcl eco/held_spef.py eco/spare_route.tcl eco/eco_settings.tcl flow/$(ECO_LEVEL).cfg.tcl

# A spare whose pin the router cannot reach beside the held wires is left
# out, and the change is mapped and routed again, up to four times.
$(ECO_DIR)/eco_routed_nets.def $(ECO_DIR)/eco_routed_nets.txt &: $(ECO_BASE)/10_final.odb $(ECO_BASE)/final.spef $(ECO_DIR)/eco_change_spares.txt $(ECO_SCRIPTS)
	rm -f $(ECO_DIR)/eco_avoid.txt
	for attempt in 1 2 3 4; do \
	  echo "== mapping and route $$attempt"; \
	  $(ECO_ENV) ECO_BASE=$(ECO_BASE) ECO_CHANGE=$(ECO_DIR)/eco_change_spares.txt $(ROUTER) eco/spare_change.tcl > $(ECO_DIR)/10_eco.log 2>&1 \
	    || { tail -n 40 $(ECO_DIR)/10_eco.log; exit 1; }; \
	  $(ECO_ENV) $(ROUTER) eco/spare_route.tcl > $(ECO_DIR)/10_eco_route.log 2>&1 \
	    || { tail -n 40 $(ECO_DIR)/10_eco_route.log; exit 1; }; \
	  if [ ! -s $(ECO_DIR)/eco_blocked_spares.txt ]; then break; fi; \
	  cat $(ECO_DIR)/eco_blocked_spares.txt >> $(ECO_DIR)/eco_avoid.txt; \
	done
	cat $(ECO_DIR)/eco_summary.txt
	@if [ -s $(ECO_DIR)/eco_blocked_spares.txt ]; then \
	  echo "asu_bank_eco: the route leaves violations at the pins of $$(cat $(ECO_DIR)/eco_blocked_spares.txt | tr '\n' ' ')"; exit 1; fi

$(ECO_DIR)/10_route.odb: $(ECO_DIR)/eco_routed_nets.def eco/splice_routes.py eco/spare_load.tcl
	python3 eco/splice_routes.py $(ECO_DIR)/eco_mapped.def $(ECO_DIR)/eco_routed_nets.def $(ECO_DIR)/eco_routed_nets.txt \
	  $(ECO_DIR)/eco_routed.def
	$(call run_eco_step,eco/spare_load.tcl,10_eco_load)

$(ECO_DIR)/10_final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_DIR)/10_route.odb flow/scripts/finish.tcl
	$(call run_eco_step,flow/scripts/finish.tcl,10_final)
	cat $(ECO_DIR)/10_final_summary.txt

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/scripts/gds.py
	$(KLAYOUT) -r flow/scripts/gds.py -rd level=$(ECO_LEVEL) -rd build=$(ECO_DIR) -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_DIR)/11_gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/11_gds.log; exit 1; }

$(ECO_DIR)/final.png: $(ECO_DIR)/final.gds flow/scripts/layout_picture.py
	$(KLAYOUT) -r flow/scripts/layout_picture.py -rd gds=$(ECO_DIR)/final.gds -rd image=$(ECO_DIR)/final.png \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 > $(ECO_DIR)/11_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/11_picture.log; exit 1; }

# Timing views, one corner a session
define run_eco_view
	mkdir -p $(ECO_DIR)/12_views
	$(ECO_ENV) VIEW_CORNER=$(1) $(ROUTER) flow/scripts/views.tcl > $(ECO_DIR)/12_views/$(1).log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/12_views/$(1).log; exit 1; }
endef

$(ECO_DIR)/12_views/$(ECO_LEVEL).lef $(ECO_DIR)/12_views/$(ECO_LEVEL).v $(ECO_DIR)/12_views/$(ECO_LEVEL)_slow.lib &: $(ECO_DIR)/10_final.odb flow/scripts/views.tcl
	$(call run_eco_view,slow)

$(ECO_DIR)/12_views/$(ECO_LEVEL)_typical.lib: $(ECO_DIR)/10_final.odb flow/scripts/views.tcl
	$(call run_eco_view,typical)

$(ECO_DIR)/12_views/$(ECO_LEVEL)_fast.lib: $(ECO_DIR)/10_final.odb flow/scripts/views.tcl
	$(call run_eco_view,fast)

# Design description of the patched copy, for sign-off
designs/asu_bank_eco.json: designs/$(ECO_LEVEL).json eco/design_json.py
	python3 eco/design_json.py designs/$(ECO_LEVEL).json $(ECO_SOURCE) $@

asu_bank_eco-synth: $(ECO_DIR)/synth.v
asu_bank_eco-change: $(ECO_DIR)/eco_change.txt
asu_bank_eco-route: $(ECO_DIR)/10_route.odb
asu_bank_eco-final: $(ECO_DIR)/10_final.odb
asu_bank_eco-gds: $(ECO_DIR)/final.gds $(ECO_DIR)/final.png
asu_bank_eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/12_views/$(ECO_LEVEL)_$(corner).lib)
asu_bank_eco-backend: asu_bank_eco-gds asu_bank_eco-views

# Prove the final netlist of the ECO revision equal to the patched RTL
asu_bank_eco-equivalence: $(ECO_DIR)/final.v
	$(MAKE) --no-print-directory eco-rtl
	EQUIVALENCE_BUILD=$(ECO_DIR) $(EQUIVALENCE) $(ECO_LEVEL) $(ECO_DIR)/final.v $(ECO_RTL)

# Sign-off of the ECO revision: timing alone between layouts, and whole
asu_bank_eco-signoff-timing: $(ECO_DIR)/final.def designs/asu_bank_eco.json
	signoff run signoff/asu_bank_eco.toml -j $(SIGNOFF_JOBS) --only slack,electrical,clocks --out build/signoff/asu_bank_eco-timing

asu_bank_eco-signoff: asu_bank_eco-gds designs/asu_bank_eco.json
	$(MAKE) --no-print-directory eco-rtl
	signoff run signoff/asu_bank_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/asu_bank_eco-full

.PHONY: asu_bank_eco-synth asu_bank_eco-change asu_bank_eco-route asu_bank_eco-final asu_bank_eco-gds
.PHONY: asu_bank_eco-views asu_bank_eco-backend asu_bank_eco-equivalence
.PHONY: asu_bank_eco-signoff-timing asu_bank_eco-signoff

# The ECO bank's macro clocks, gate enables and macro hold cells
asu_bank_eco-macro-report: $(ECO_DIR)/final.def flow/scripts/macro_report.tcl
	$(ECO_ENV) $(ROUTER) flow/scripts/macro_report.tcl > $(ECO_DIR)/13_macro_report.log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/13_macro_report.log; exit 1; }
	cat $(ECO_DIR)/13_macro_report.txt

.PHONY: asu_bank_eco-macro-report

# Hold the power grid: the supply wiring must equal the base's
asu_bank_eco-check-grid: $(ECO_DIR)/final.def
	python3 eco/check_grid.py $(ECO_BASE)/final.def $(ECO_DIR)/final.def

# Scan shift through the ECO bank's chains. The ECO adds no flop to them,
# since its registers take spare flops that the base already stitched, so
# their lengths are the base's stitch record.
asu_bank_eco-check-scan: $(ECO_DIR)/final.v
	python3 scripts/check_scan.py $(ECO_LEVEL) --netlist $(ECO_DIR)/final.v --out $(CHECK_BUILD)/scan_asu_bank_eco

# The ECO bank's netlist with the scan input of the first spare flop that
# it takes left open
asu_bank_eco-check-bad-scan: $(ECO_DIR)/final.v
	python3 tests/checks/cut_eco_scan.py $(ECO_DIR)/final.v $(ECO_DIR)/eco_spares.txt $(CHECK_BAD)/asu_bank_eco_cut.v
	$(call expect_miss,python3 scripts/check_scan.py $(ECO_LEVEL) --netlist $(CHECK_BAD)/asu_bank_eco_cut.v \
	  --out $(CHECK_BAD)/scan_eco_cut)

.PHONY: asu_bank_eco-check-grid asu_bank_eco-check-scan asu_bank_eco-check-bad-scan

# The top of the ECO revision keeps the base top's layout and takes the ECO
# bank's views and layout in place of the base bank's
ECO_TOP_DIR := build/asu_top_eco

# Power of the ECO bank on the workload, from its own whole sign-off run
ECO_BANK_MW ?= 17.96

$(ECO_TOP_DIR)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/abstracts/asu_ingress.lef $(ECO_DIR)/final.gds \
    $(ECO_DIR)/12_views/$(ECO_LEVEL).lef build/asu_ingress/final.gds flow/scripts/top_gds.py
	mkdir -p $(ECO_TOP_DIR)/abstracts
	cp $(TOP_BUILD)/abstracts/asu_ingress.lef $(ECO_DIR)/12_views/$(ECO_LEVEL).lef $(ECO_TOP_DIR)/abstracts/
	klayout -zz -r flow/scripts/top_gds.py -rd level=$(TOP) -rd build=$(ECO_TOP_DIR) -rd def_build=$(TOP_BUILD) \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd views=$(ECO_TOP_DIR)/abstracts -rd partitions='$(TOP_PARTITIONS)' \
	  -rd allow_empty='fake.*' -rd partition_layouts='$(ECO_LEVEL)=$(ECO_DIR)/final.gds' \
	  > $(ECO_TOP_DIR)/11_gds.log 2>&1 || { tail -n 20 $(ECO_TOP_DIR)/11_gds.log; exit 1; }

# Design description and sign-off configuration of the ECO top, generated
# from the base top's
designs/asu_top_eco.json: design.json eco/design_json.py
	python3 eco/design_json.py design.json $(ECO_SOURCE) $@

signoff/asu_top_eco.toml: signoff/$(TOP).toml eco/top_config.py eco/eco.mk
	python3 eco/top_config.py signoff/$(TOP).toml $(ECO_BANK_MW) $@

# The ECO top's layout is the base top's: its configuration reads the base
# top's DEF, and only the GDS, with the ECO bank's, is its own
asu_top_eco-gds: $(ECO_TOP_DIR)/final.gds

# Timing views of the ECO top: the base top's database and parasitics with
# the ECO bank's views, each corner in a session of its own
define run_eco_top_view
	FLOW_LEVEL=$(TOP) FLOW_BUILD=$(ECO_TOP_DIR) VIEW_CORNER=$(1) VIEW_ABSTRACTS=$(ECO_TOP_DIR)/abstracts \
	  $(ROUTER) flow/scripts/views.tcl > $(ECO_TOP_DIR)/12_views_$(1).log 2>&1 \
	  || { tail -n 20 $(ECO_TOP_DIR)/12_views_$(1).log; exit 1; }
endef

$(ECO_TOP_DIR)/10_final.odb: $(TOP_BUILD)/10_final.odb $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.v \
    $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/12_views/$(ECO_LEVEL)_$(corner).lib) $(ECO_TOP_DIR)/final.gds
	cp $(TOP_BUILD)/10_final.odb $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.v $(ECO_TOP_DIR)/
	cp $(foreach corner,$(VIEW_CORNERS),$(TOP_BUILD)/abstracts/asu_ingress_$(corner).lib) $(ECO_TOP_DIR)/abstracts/
	cp $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/12_views/$(ECO_LEVEL)_$(corner).lib) $(ECO_TOP_DIR)/abstracts/

$(ECO_TOP_DIR)/12_views/$(TOP)_slow.lib: $(ECO_TOP_DIR)/10_final.odb flow/scripts/views.tcl
	$(call run_eco_top_view,slow)

$(ECO_TOP_DIR)/12_views/$(TOP)_fast.lib: $(ECO_TOP_DIR)/10_final.odb flow/scripts/views.tcl
	$(call run_eco_top_view,fast)

asu_top_eco-views: $(ECO_TOP_DIR)/12_views/$(TOP)_slow.lib $(ECO_TOP_DIR)/12_views/$(TOP)_fast.lib

# Hand-off views of the ECO revision; the ingress is the base's
handoff-eco: asu_bank_eco-backend asu_top_eco-views asu_ingress-backend
	rm -rf $(HANDOFF)/eco
	$(call handoff_level,eco,$(ECO_LEVEL),$(ECO_DIR))
	$(call handoff_level,eco,asu_ingress,build/asu_ingress)
	$(call handoff_level,eco,$(TOP),$(ECO_TOP_DIR))

.PHONY: asu_top_eco-views handoff-eco

# Time the ECO top flat, with the ECO bank's netlist and parasitics in all
# four bank instances
asu_top_eco-check-flat-timing: $(ECO_DIR)/final.v $(ECO_DIR)/final.spef
	ROUTER="$(ROUTER)" python3 scripts/check_flat_timing.py --partition-netlist asu_bank=$(ECO_DIR)/final.v \
	  --partition-spef asu_bank=$(ECO_DIR)/final.spef --out $(CHECK_BUILD)/flat_eco

# The clock tree across the ECO revision's levels, from the same functional
# flat sessions
asu_top_eco-check-clock-tree: $(ECO_DIR)/final.v $(ECO_DIR)/final.spef
	ROUTER="$(ROUTER)" python3 scripts/check_clock_tree.py --partition-netlist asu_bank=$(ECO_DIR)/final.v \
	  --partition-spef asu_bank=$(ECO_DIR)/final.spef --out $(CHECK_BUILD)/flat_eco

# Six buffers ahead of bank 2's clock pin, with the ECO bank in every bank
asu_top_eco-check-bad-clock-tree: $(ECO_DIR)/final.v $(ECO_DIR)/final.spef
	python3 tests/checks/delay_partition_clock.py build/asu_top/final.v $(CHECK_BAD)/asu_top_late_bank2.v u_bank2 6
	$(call expect_miss,ROUTER="$(ROUTER)" python3 scripts/check_clock_tree.py --top-netlist $(CHECK_BAD)/asu_top_late_bank2.v \
	  --partition-netlist asu_bank=$(ECO_DIR)/final.v --partition-spef asu_bank=$(ECO_DIR)/final.spef \
	  --out $(CHECK_BAD)/flat_eco_late_bank2)

# IR drop of the ECO bank under the ECO top, from their whole sign-off runs
asu_top_eco-check-ir:
	python3 scripts/check_ir.py --revision eco

.PHONY: asu_top_eco-check-flat-timing asu_top_eco-check-clock-tree asu_top_eco-check-bad-clock-tree asu_top_eco-check-ir

asu_top_eco-signoff: asu_top_eco-gds designs/asu_top_eco.json signoff/asu_top_eco.toml
	$(MAKE) --no-print-directory eco-rtl
	signoff run signoff/asu_top_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/asu_top_eco-full

.PHONY: asu_top_eco-gds asu_top_eco-signoff
