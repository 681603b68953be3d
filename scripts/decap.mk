# Decap leakage estimate

DECAP_BUILD = build/checks/decap_leakage
DECAP_DEFS = $(wildcard build/asu_bank/final.def build/asu_ingress/final.def build/asu_top/final.def)

# Estimate the decaps' leakage per cell, and per level for each layout that exists
decap-leakage:
	@echo "decap-leakage: layouts read: $(or $(DECAP_DEFS),none)"
	python3 scripts/decap_leakage.py --out $(DECAP_BUILD) $(if $(DECAP_DEFS),--def $(DECAP_DEFS))

# Run without model cards, which must end in exit 2 and no table
check-bad-decap-leakage:
	mkdir -p $(DECAP_BUILD)/bad/no_models
	@python3 scripts/decap_leakage.py --out $(DECAP_BUILD)/bad --models $(DECAP_BUILD)/bad/no_models \
	  > $(DECAP_BUILD)/bad/run.log; status=$$?; \
	if [ $$status -eq 2 ] && [ ! -e $(DECAP_BUILD)/bad/decaps.txt ]; then \
	  echo "$@: the estimate gave exit 2 and no table without model cards, as it must"; \
	else echo "$@: the estimate gave exit $$status without model cards, where 2 was expected"; exit 1; fi

.PHONY: decap-leakage check-bad-decap-leakage
