# Project checks beside sign-off

CHECK_BUILD = build/checks
CHECK_BAD = $(CHECK_BUILD)/bad
CHECK_LEVELS = asu_bank asu_ingress asu_top
SLVT_LIMIT_PCT = 25

# The simulator is reached through the tool layer: FILE_LIST TOP
SIMULATE ?= tools/simulate.sh
export SIMULATE

latest_netlist = $(shell python3 scripts/check_support.py $(1))

define need_level
	@test -n "$(LEVEL)" || { echo "give a level: make $@ LEVEL=asu_bank"; exit 2; }
endef

# Pass only when the check reports a miss (exit 1), not when it cannot run
define expect_miss
	@$(1); status=$$?; \
	if [ $$status -eq 1 ]; then echo "$@: the check failed on the bad input, as it must"; \
	else echo "$@: the check gave exit $$status on the bad input, where 1 was expected"; exit 1; fi
endef

# Scan shift through every chain
check-scan:
	$(need_level)
	python3 scripts/check_scan.py $(LEVEL)

# Reset from an all-X start, on the top's RTL or on a level's netlist
check-xreset:
	python3 scripts/check_xreset.py asu_top

check-xreset-netlist:
	$(need_level)
	python3 scripts/check_xreset.py $(LEVEL) --netlist "$(call latest_netlist,$(LEVEL))"

# SLVT share
check-vt:
	$(need_level)
	python3 scripts/check_vt.py $(LEVEL) --limit $(SLVT_LIMIT_PCT)

# Every check of every level, listing the misses at the end
CHECK_RUNS = $(foreach level,$(CHECK_LEVELS),check-scan/$(level)) check-xreset/asu_top \
             $(foreach level,$(CHECK_LEVELS),check-xreset-netlist/$(level)) \
             $(foreach level,$(CHECK_LEVELS),check-vt/$(level))
checks:
	@failed=""; \
	for run in $(CHECK_RUNS); do \
	  echo "== $$run"; \
	  $(MAKE) --no-print-directory $${run%/*} LEVEL=$${run#*/} || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: every check passed"

# Bad inputs, each of which must fail its check
check-bad-scan:
	python3 tests/checks/break_scan_chain.py "$(call latest_netlist,asu_bank)" $(CHECK_BAD)/asu_bank_swapped.v
	$(call expect_miss,python3 scripts/check_scan.py asu_bank --netlist $(CHECK_BAD)/asu_bank_swapped.v --out $(CHECK_BAD)/scan_swapped)
	python3 tests/checks/break_scan_chain.py --cut "$(call latest_netlist,asu_bank)" $(CHECK_BAD)/asu_bank_cut.v
	$(call expect_miss,python3 scripts/check_scan.py asu_bank --netlist $(CHECK_BAD)/asu_bank_cut.v --out $(CHECK_BAD)/scan_cut)

check-bad-xreset:
	python3 tests/checks/drop_reset.py rtl/top/asu_axi_unit.sv arvalid_q $(CHECK_BAD)/asu_axi_unit.sv
	$(call expect_miss,python3 scripts/check_xreset.py asu_top --replace rtl/top/asu_axi_unit.sv=$(CHECK_BAD)/asu_axi_unit.sv --out $(CHECK_BAD)/xreset_asu_top)

check-bad-vt:
	python3 tests/checks/make_slvt_netlist.py "$(call latest_netlist,asu_bank)" $(CHECK_BAD)/asu_bank_slvt.v
	$(call expect_miss,python3 scripts/check_vt.py asu_bank --source $(CHECK_BAD)/asu_bank_slvt.v --limit $(SLVT_LIMIT_PCT))

check-bad: check-bad-scan check-bad-xreset check-bad-vt

.PHONY: check-scan check-xreset check-xreset-netlist check-vt checks
.PHONY: check-bad-scan check-bad-xreset check-bad-vt check-bad
