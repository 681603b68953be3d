# Banyoles-ASU build

SHELL = /bin/bash
.DEFAULT_GOAL = help

include tools/tools.mk
include flow/flow.mk
-include model/model.mk

help:
	@echo "make bench       testbench runs on the RTL"
	@echo "make model       protocol models (outside CI)"
	@echo "make ci          the checks that CI runs"
	@echo "make LEVEL-STAGE stages: synth floorplan scan pdn place stitch detail picture"
	@echo "make signoff     every level from a clean checkout, then sign-off"

bench:
	tb/run_bench.sh

.PHONY: help bench

# The protocol models need the model checker from Debian's packages
model-tools:
	@command -v rumur >/dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; }

model: model-tools

.PHONY: model-tools
