# Hand-off views of every level, for chip integration
#
# make handoff puts into build/handoff/base/LEVEL/ the routed database, GDS,
# LEF, Liberty at the slow and fast corners, the routed netlist, SPEF at each
# corner and the SDC of both modes. ASAP7 has one set of extraction rules,
# so the SPEF of every corner is the same extraction.

HANDOFF = build/handoff
HANDOFF_LEVELS = asu_bank asu_ingress asu_top

# Top views, each corner in a session of its own
$(TOP_BUILD)/12_views/$(TOP).lef $(TOP_BUILD)/12_views/$(TOP)_slow.lib &: $(TOP_BUILD)/10_final.odb $(TOP_ALL_VIEWS) flow/scripts/views.tcl
	$(call run_view,$(TOP),slow)

$(TOP_BUILD)/12_views/$(TOP)_fast.lib: $(TOP_BUILD)/10_final.odb $(TOP_ALL_VIEWS) flow/scripts/views.tcl
	$(call run_view,$(TOP),fast)

$(TOP)-views: $(TOP_BUILD)/12_views/$(TOP)_slow.lib $(TOP_BUILD)/12_views/$(TOP)_fast.lib

# Copy one level's views. $(1) revision, $(2) level, $(3) build folder
define handoff_level
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(3)/10_final.odb $(HANDOFF)/$(1)/$(2)/$(2).odb
	cp $(3)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(3)/12_views/$(2).lef $(HANDOFF)/$(1)/$(2)/$(2).lef
	cp $(3)/12_views/$(2)_slow.lib $(3)/12_views/$(2)_fast.lib $(HANDOFF)/$(1)/$(2)/
	cp $(3)/final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	for corner in slow typical fast; do cp $(3)/final.spef $(HANDOFF)/$(1)/$(2)/$(2)_$$corner.spef; done
	cp flow/constraints/$(2).func.sdc flow/constraints/$(2).shift.sdc $(HANDOFF)/$(1)/$(2)/
	@echo "handoff: $(1) $(2) in $(HANDOFF)/$(1)/$(2)"
endef

handoff: asu_bank-backend asu_ingress-backend $(TOP)-gds $(TOP)-views
	rm -rf $(HANDOFF)/base
	$(call handoff_level,base,asu_bank,build/asu_bank)
	$(call handoff_level,base,asu_ingress,build/asu_ingress)
	$(call handoff_level,base,$(TOP),$(TOP_BUILD))

.PHONY: $(TOP)-views handoff
