# Mask comparison of the bank's revisions

KLAYOUT ?= klayout -zz
MASK_BUILD = build/checks/masks

# Compare the layouts as they stand. The GDS files are not prerequisites,
# so that the report never starts a rebuild, and a missing one stops the
# comparison with exit 2.
asu_bank_eco-masks:
	mkdir -p $(MASK_BUILD)/asu_bank_eco
	$(KLAYOUT) -r scripts/compare_masks.py -rd base=build/asu_bank/final.gds -rd eco=build/asu_bank_eco/final.gds \
	  -rd top=asu_bank -rd out=$(MASK_BUILD)/asu_bank_eco -rd platform=$(FLOW_HOME)/platforms/asap7

.PHONY: asu_bank_eco-masks
