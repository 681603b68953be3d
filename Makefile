# Banyoles-ASU build

SHELL = /bin/bash
.DEFAULT_GOAL = help

include tools/tools.mk
include scripts/checks.mk
include scripts/spares.mk
include scripts/masks.mk
include scripts/decap.mk
include flow/flow.mk
include flow/backend.mk
include flow/top.mk
include flow/handoff.mk
-include model/model.mk
include eco/eco.mk

help:
	@echo "make bench       testbench runs on the RTL"
	@echo "make model       protocol models (outside CI)"
	@echo "make ci          the checks that CI runs"
	@echo "make LEVEL-STAGE stages: synth floorplan scan pdn place stitch detail picture"
	@echo "make signoff     every level from a clean checkout, then sign-off"

bench:
	tb/run_bench.sh

.PHONY: help bench

# Checks of every landing: sign-off's function checks, the bank's flow
# through global placement with its equivalence proof and floorplan check,
# and sign-off's early checks of every level
SIGNOFF_RUN = signoff run -j 8
CI_OUT = build/signoff/ci

ci: tools-present ci-function flow-ci ci-early
	@echo "ci: every step passed"

ci-function:
	signoff lock
	$(SIGNOFF_RUN) signoff/asu_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/asu_top-function
	$(SIGNOFF_RUN) signoff/asu_bank.toml --only lock,design --out $(CI_OUT)/asu_bank-function
	$(SIGNOFF_RUN) signoff/asu_ingress.toml --only lock,design --out $(CI_OUT)/asu_ingress-function

ci-early: asu_bank-detail asu_ingress-synth asu_top-synth
	$(SIGNOFF_RUN) signoff/asu_bank.toml --early build/asu_bank/7_detail.def --out $(CI_OUT)/asu_bank-early
	$(SIGNOFF_RUN) signoff/asu_ingress.toml --early build/asu_ingress/synth.v --out $(CI_OUT)/asu_ingress-early
	$(SIGNOFF_RUN) signoff/asu_top.toml --early build/asu_top/synth.v --out $(CI_OUT)/asu_top-early

.PHONY: ci ci-function ci-early

# The protocol models need the model checker from Debian's packages
model-tools:
	@command -v rumur >/dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; }

model: model-tools

.PHONY: model-tools

# Every level from an empty build folder to GDS, then sign-off of each level,
# the project's own checks of both revisions and those checks on their bad
# inputs. Every step runs; the target fails if any did.
# Configurations with no row in signoff/pending are run with the release
# bars; the others are run without, since a release allows nothing open.
# Both compare their figures with runs/signoff.csv, which a run of its own
# writes with --record.
OPEN_CONFIGS :=
RELEASE_CONFIGS := asu_bank asu_ingress asu_top asu_bank_eco asu_top_eco
signoff:
	@for config in $(RELEASE_CONFIGS); do \
	  name=$$(python3 -c 'import sys, tomllib; c = tomllib.load(open(sys.argv[1], "rb")); print(c["name"].replace("$$variant", c.get("vars", {}).get("variant", "")))' signoff/$$config.toml); \
	  if grep -q "^$$name:" signoff/pending; then echo "signoff: $$config ($$name) has a pending row: move it to OPEN_CONFIGS"; exit 1; fi; \
	done
	rm -rf build/asu_bank build/asu_ingress build/asu_top build/asu_bank_eco build/asu_top_eco build/eco
	rm -rf build/signoff build/checks
	$(MAKE) asu_bank-backend asu_ingress-backend
	$(MAKE) asu_top-gds asu_top-bumps
	python3 flow/scripts/bump_sources.py build/asu_top/bumps.toml signoff/asu_top.toml
	git diff --exit-code signoff/asu_top.toml \
	  || { echo "signoff: the rebuilt top's bumps differ from those in signoff/asu_top.toml"; exit 1; }
	$(MAKE) asu_bank_eco-backend asu_top_eco-gds designs/asu_bank_eco.json designs/asu_top_eco.json signoff/asu_top_eco.toml
	git diff --exit-code designs/asu_bank_eco.json designs/asu_top_eco.json signoff/asu_top_eco.toml \
	  || { echo "signoff: the ECO revision's generated configuration differs from the committed one"; exit 1; }
	@failed=""; \
	for config in $(RELEASE_CONFIGS); do \
	  echo "== sign-off of $$config, with the release bars"; \
	  signoff run signoff/$$config.toml -j 8 --release --out build/signoff/$$config-full || failed="$$failed $$config"; \
	done; \
	for config in $(OPEN_CONFIGS); do \
	  echo "== sign-off of $$config, which has a pending row and so cannot be released"; \
	  signoff run signoff/$$config.toml -j 8 --out build/signoff/$$config-full || failed="$$failed $$config"; \
	done; \
	echo "== own checks"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	echo "== own checks on their bad inputs"; \
	$(MAKE) --no-print-directory check-bad || failed="$$failed check-bad"; \
	echo "== power of each level, taken apart"; \
	$(MAKE) --no-print-directory power-breakdown || failed="$$failed power-breakdown"; \
	echo "== macro clocks, gate enables and macro hold cells of both banks"; \
	$(MAKE) --no-print-directory asu_bank-macro-report asu_bank_eco-macro-report || failed="$$failed macro-report"; \
	echo "== masks of the ECO bank against the base bank"; \
	$(MAKE) --no-print-directory asu_bank_eco-masks || failed="$$failed asu_bank_eco-masks"; \
	echo "== leakage estimate of the decap cells"; \
	$(MAKE) --no-print-directory decap-leakage || failed="$$failed decap-leakage"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# Each level's sign-off power taken apart by group (macros, added estimates,
# clock network, registers, logic, leakage) and by unit, from the instances
# table, netlist and activity of its sign-off run, and written beside the run
# as power_breakdown.txt and .csv
POWER_CONFIGS ?= $(RELEASE_CONFIGS) $(OPEN_CONFIGS)
power-breakdown:
	@for config in $(POWER_CONFIGS); do \
	  python3 scripts/power_breakdown.py signoff/$$config.toml build/signoff/$$config-full || exit 1; \
	done

.PHONY: power-breakdown

# Layout pictures for the documents, scaled down from the routed layouts and
# from the placed ones, which show macros, halos and cells, and the bank's
# spare clusters over its routed layout
pictures: build/asu_bank/final_gates.png build/asu_bank/final_spares.png \
          $(foreach level,asu_bank asu_ingress asu_top,build/$(level)/7_detail.png)
	mkdir -p doc/images
	for level in asu_bank asu_ingress asu_top; do \
	  convert build/$$level/final.png -resize 640x640 -strip -colors 128 doc/images/$$level.png; \
	  convert build/$$level/7_detail.png -resize 800x800 -strip -colors 64 doc/images/$${level}_placed.png; \
	done
	convert build/asu_bank/final_spares.png -resize 800x800 -strip -colors 32 doc/images/asu_bank_spares.png
	convert build/asu_bank/final_gates.png -resize 800x800 -strip -colors 32 doc/images/asu_bank_gates.png

.PHONY: signoff pictures
