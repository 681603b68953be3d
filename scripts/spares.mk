# Spare cell report

# Spares of one level, which must all be tied off and unloaded
check-spares:
	$(need_level)
	python3 scripts/check_spares.py $(LEVEL) --def build/$(LEVEL)/final.def

# The ECO bank may take spares into use, which the report lists
asu_bank_eco-check-spares:
	python3 scripts/check_spares.py asu_bank_eco --def build/asu_bank_eco/final.def --used-allowed

# The bank with one spare gate input on a logic net, and with a logic input
# on a spare gate output. Each run must also name the fault that was put in.
check-bad-spares:
	python3 tests/checks/break_spares.py --live-input build/asu_bank/final.def $(CHECK_BAD)/asu_bank_spare_live_input.def
	$(call expect_miss,python3 scripts/check_spares.py asu_bank --def $(CHECK_BAD)/asu_bank_spare_live_input.def \
	  --out $(CHECK_BAD)/spares_live_input > $(CHECK_BAD)/spares_live_input.log)
	grep '^FAIL: spare_.* input .* not by a spare tie$$' $(CHECK_BAD)/spares_live_input.log
	python3 tests/checks/break_spares.py --load build/asu_bank/final.def $(CHECK_BAD)/asu_bank_spare_load.def
	$(call expect_miss,python3 scripts/check_spares.py asu_bank --def $(CHECK_BAD)/asu_bank_spare_load.def \
	  --out $(CHECK_BAD)/spares_load > $(CHECK_BAD)/spares_load.log)
	grep '^FAIL: spare_.* output .* drives ' $(CHECK_BAD)/spares_load.log

.PHONY: check-spares asu_bank_eco-check-spares check-bad-spares
