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

# List the design files of the copy, then the bench files and the macro models
eco-bench: eco-rtl
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  print("\n".join([sys.argv[1] + "/" + f if f.startswith("rtl/") else f for f in d["files"]] + d["bench"]["files"]))' \
	  $(ECO_SOURCE) > $(ECO_BUILD)/bench.f
	ls macros/*.sv >> $(ECO_BUILD)/bench.f
	BENCH_DIR=$(ECO_BUILD)/tb BENCH_FILES=$(ECO_BUILD)/bench.f tb/run_bench.sh

.PHONY: eco-rtl eco-bench
