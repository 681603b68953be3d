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

# Checks across the hierarchy. The flat sessions run in the router, and
# the clock tree check reads the functional ones.
check-flat-timing:
	ROUTER="$(ROUTER)" python3 scripts/check_flat_timing.py

check-clock-tree:
	ROUTER="$(ROUTER)" python3 scripts/check_clock_tree.py

check-utilization:
	python3 scripts/check_utilization.py

check-ir:
	python3 scripts/check_ir.py

# Every check of every level, listing the misses at the end
CHECK_RUNS = $(foreach level,$(CHECK_LEVELS),check-scan/$(level)) check-xreset/asu_top \
             $(foreach level,$(CHECK_LEVELS),check-xreset-netlist/$(level)) \
             $(foreach level,$(CHECK_LEVELS),check-vt/$(level))
CHECK_RUNS += check-flat-timing/asu_top check-clock-tree/asu_top check-utilization/asu_top check-ir/asu_top
CHECK_RUNS += asu_top-check-floorplan/asu_top asu_bank_eco-check-grid/asu_bank asu_bank_eco-check-scan/asu_bank \
              asu_top_eco-check-flat-timing/asu_top asu_top_eco-check-clock-tree/asu_top asu_top_eco-check-ir/asu_top
CHECK_RUNS += $(foreach level,$(CHECK_LEVELS),check-spares/$(level)) asu_bank_eco-check-spares/asu_bank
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

check-bad: check-bad-scan check-bad-xreset check-bad-vt asu_bank_eco-check-bad-scan asu_top_eco-check-bad-clock-tree check-bad-spares check-bad-decap-leakage

# The bank's parasitics four times heavier, which flat timing must show
check-bad-flat-timing:
	python3 tests/checks/scale_spef.py build/asu_bank/final.spef $(CHECK_BAD)/asu_bank_heavy.spef 4
	$(call expect_miss,ROUTER="$(ROUTER)" python3 scripts/check_flat_timing.py --modes func --partition-spef asu_bank=$(CHECK_BAD)/asu_bank_heavy.spef --out $(CHECK_BAD)/flat_heavy_bank)

# Six buffers ahead of bank 2's clock pin
check-bad-clock-tree:
	python3 tests/checks/delay_partition_clock.py build/asu_top/final.v $(CHECK_BAD)/asu_top_late_bank2.v u_bank2 6
	$(call expect_miss,ROUTER="$(ROUTER)" python3 scripts/check_clock_tree.py --top-netlist $(CHECK_BAD)/asu_top_late_bank2.v --out $(CHECK_BAD)/flat_late_bank2)

# Bank 1 moved 2.16 um east, which widens its channel to the ingress; and a
# tenth of the ingress's cells left out of its floorplan, which leaves its
# held outline looser than its starting utilization
check-bad-utilization:
	python3 tests/checks/move_partition.py build/asu_top/3_scan.def $(CHECK_BAD)/asu_top_wide_channel.def u_bank1 2.16
	$(call expect_miss,python3 scripts/check_utilization.py --floorplan asu_top=$(CHECK_BAD)/asu_top_wide_channel.def)
	python3 tests/checks/drop_cells.py build/asu_ingress/3_scan.def $(CHECK_BAD)/asu_ingress_sparse.def 0.1
	$(call expect_miss,python3 scripts/check_utilization.py --floorplan asu_ingress=$(CHECK_BAD)/asu_ingress_sparse.def > $(CHECK_BAD)/utilization_sparse.log)
	grep '^utilization asu_ingress: .* in the held outline, .* FAIL' $(CHECK_BAD)/utilization_sparse.log

# Reports of every level whose top and bank drops add to over 3%
check-bad-ir:
	python3 tests/checks/make_ir_reports.py $(CHECK_BAD)/ir_reports
	$(call expect_miss,python3 scripts/check_ir.py --reports $(CHECK_BAD)/ir_reports)

# A plane pin moved to the west edge, and bank 1 moved 2.16 um east, which
# widens its channel to the ingress to 14 um, each in a copy of the placed top.
# The top can fail its check for other reasons, so each run must also name
# the fault that was put in.
TOP_PLACED_DEF = build/asu_top/7_detail.def
TOP_FLOORPLAN_CHECK = openroad -exit -no_init scripts/check_top_floorplan.tcl
check-bad-top-floorplan:
	python3 tests/checks/move_pin_west.py $(TOP_PLACED_DEF) $(CHECK_BAD)/asu_top_plane_pin_west.def 'plane_req_flit[0]' 100
	$(call expect_miss,CHECK_DEF=$(CHECK_BAD)/asu_top_plane_pin_west.def $(TOP_FLOORPLAN_CHECK) > $(CHECK_BAD)/top_floorplan_pin_west.log)
	grep '^FAIL: .* off the south edge, such as plane_req_flit\[0\] ' $(CHECK_BAD)/top_floorplan_pin_west.log
	python3 tests/checks/move_partition.py $(TOP_PLACED_DEF) $(CHECK_BAD)/asu_top_placed_wide_channel.def u_bank1 2.16
	$(call expect_miss,CHECK_DEF=$(CHECK_BAD)/asu_top_placed_wide_channel.def $(TOP_FLOORPLAN_CHECK) > $(CHECK_BAD)/top_floorplan_wide_channel.log)
	grep '^FAIL: channel u_ingress to u_bank1 .* wider than' $(CHECK_BAD)/top_floorplan_wide_channel.log

# The bank's power table from its sign-off run cut after 90% of its rows, which
# leaves instances of the netlist without a row and the groups short of the
# run's total; the run must name both faults
POWER_RUN = build/signoff/asu_bank-full
check-bad-power-breakdown:
	python3 tests/checks/cut_power_table.py $(POWER_RUN) $(CHECK_BAD)/power_cut 0.9
	$(call expect_miss,python3 scripts/power_breakdown.py signoff/asu_bank.toml $(CHECK_BAD)/power_cut > $(CHECK_BAD)/power_cut.log)
	grep '^  FAIL: .* instances of the netlist have no row in the power table' $(CHECK_BAD)/power_cut.log
	grep '^  FAIL: the groups add up to .* not to sign-off' $(CHECK_BAD)/power_cut.log

check-bad: check-bad-flat-timing check-bad-clock-tree check-bad-utilization check-bad-ir check-bad-top-floorplan
check-bad: check-bad-power-breakdown

.PHONY: check-scan check-xreset check-xreset-netlist check-vt checks
.PHONY: check-bad-scan check-bad-xreset check-bad-vt check-bad
.PHONY: check-flat-timing check-clock-tree check-utilization check-ir
.PHONY: check-bad-flat-timing check-bad-clock-tree check-bad-utilization check-bad-ir check-bad-top-floorplan
.PHONY: check-bad-power-breakdown
