# Partitions' back end: clock tree, routing, final layout, GDS and views

BACKEND_LEVELS = asu_bank asu_ingress
KLAYOUT = klayout -zz

# The SRAM macros' platform views have no layout.
GDS_ALLOW_EMPTY = fake.*
VIEW_CORNERS = slow typical fast
SIGNOFF_JOBS ?= 8

# Write one timing view of a level at one corner, in a session of its own.
# $(1) level, $(2) corner
define run_view
	mkdir -p build/$(1)/12_views
	FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) VIEW_CORNER=$(2) $(ROUTER) flow/scripts/views.tcl > build/$(1)/12_views/$(2).log 2>&1 \
	  || { tail -n 20 build/$(1)/12_views/$(2).log; exit 1; }
endef

define backend_rules
build/$(1)/8_cts.odb: build/$(1)/7_detail.odb flow/scripts/cts.tcl flow/scripts/corners.tcl flow/$(1).cfg.tcl flow/scripts/scan_leaf_stitch.tcl
	$$(call run_stage,$(1),cts,8_cts)

build/$(1)/8_repair.odb: build/$(1)/8_cts.odb flow/scripts/repair_timing.tcl
	$$(call run_stage,$(1),repair_timing,8_repair)

build/$(1)/9_groute.odb: build/$(1)/8_repair.odb flow/scripts/global_route.tcl
	$$(call run_stage,$(1),global_route,9_groute)

build/$(1)/10_route.odb: build/$(1)/9_groute.odb flow/scripts/detail_route.tcl
	$$(call run_stage,$(1),detail_route,10_route)

build/$(1)/10_final.odb build/$(1)/final.def build/$(1)/final.v &: build/$(1)/10_route.odb flow/scripts/finish.tcl
	$$(call run_stage,$(1),finish,10_final)

build/$(1)/final.gds: build/$(1)/final.def flow/scripts/gds.py
	$$(KLAYOUT) -r flow/scripts/gds.py -rd level=$(1) -rd build=build/$(1) -rd platform=$$(FLOW_HOME)/platforms/asap7 \
	  -rd allow_empty='$$(GDS_ALLOW_EMPTY)' > build/$(1)/11_gds.log 2>&1 || { tail -n 20 build/$(1)/11_gds.log; exit 1; }

build/$(1)/final.png: build/$(1)/final.gds flow/scripts/layout_picture.py
	$$(KLAYOUT) -r flow/scripts/layout_picture.py -rd gds=build/$(1)/final.gds -rd image=build/$(1)/final.png \
	  -rd platform=$$(FLOW_HOME)/platforms/asap7 > build/$(1)/11_picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/11_picture.log; exit 1; }

build/$(1)/final_spares.png: build/$(1)/final.gds build/$(1)/final.def flow/scripts/spare_picture.py
	$$(KLAYOUT) -r flow/scripts/spare_picture.py -rd gds=build/$(1)/final.gds -rd def_file=build/$(1)/final.def \
	  -rd image=build/$(1)/final_spares.png -rd platform=$$(FLOW_HOME)/platforms/asap7 > build/$(1)/11_spares_picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/11_spares_picture.log; exit 1; }

build/$(1)/12_views/$(1).lef build/$(1)/12_views/$(1).v build/$(1)/12_views/$(1)_slow.lib &: build/$(1)/10_final.odb flow/scripts/views.tcl
	$$(call run_view,$(1),slow)

build/$(1)/12_views/$(1)_typical.lib: build/$(1)/10_final.odb flow/scripts/views.tcl
	$$(call run_view,$(1),typical)

build/$(1)/12_views/$(1)_fast.lib: build/$(1)/10_final.odb flow/scripts/views.tcl
	$$(call run_view,$(1),fast)

$(1)-cts: build/$(1)/8_cts.odb
$(1)-repair: build/$(1)/8_repair.odb
$(1)-groute: build/$(1)/9_groute.odb
$(1)-route: build/$(1)/10_route.odb
$(1)-final: build/$(1)/10_final.odb
$(1)-gds: build/$(1)/final.gds build/$(1)/final.png
$(1)-views: $(foreach corner,$(VIEW_CORNERS),build/$(1)/12_views/$(1)_$(corner).lib)
$(1)-backend: $(1)-gds $(1)-views

# Sign-off of the routed level: timing alone between layouts, and whole
$(1)-signoff-timing: build/$(1)/final.def
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --only slack,electrical,clocks --out build/signoff/$(1)-timing

$(1)-signoff: $(1)-gds
	signoff run signoff/$(1).toml -j $$(SIGNOFF_JOBS) --out build/signoff/$(1)-full

.PHONY: $(1)-cts $(1)-repair $(1)-groute $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-backend
.PHONY: $(1)-signoff-timing $(1)-signoff
endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))

# The bank's macro clocks against its registers, the enable checks of the
# macros' clock gates, the hold cells ahead of the macros' inputs and the
# paths out of the macros, from the routed layout
asu_bank-macro-report: build/asu_bank/10_final.odb build/asu_bank/final.def flow/scripts/macro_report.tcl
	$(call run_stage,asu_bank,macro_report,13_macro_report)
	cat build/asu_bank/13_macro_report.txt

.PHONY: asu_bank-macro-report

# The data macros' clock gates marked over the bank's cells
build/asu_bank/final_gates.png: build/asu_bank/final.gds build/asu_bank/final.def flow/scripts/gate_picture.py
	$(KLAYOUT) -r flow/scripts/gate_picture.py -rd gds=build/asu_bank/final.gds -rd def_file=build/asu_bank/final.def \
	  -rd image=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 -rd master=ICGx5_ASAP7_75t_R > build/asu_bank/11_gates_picture.log 2>&1 \
	  || { tail -n 20 build/asu_bank/11_gates_picture.log; exit 1; }
