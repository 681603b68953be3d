# Tool commands for synthesis, place and route, and equivalence

export FLOW_HOME ?= /opt/orfs/flow

SYNTHESIZE = gatesyn tools/synth.tcl
PATCH_SYNTHESIZE = gatesyn tools/patch_synth.tcl
ROUTER = laypnr -exit
LAYOUT_VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
EQUIVALENCE = tools/eqcheck_job.sh

# Fail early when a tool is missing
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy openroad verilator signoff
tools-present:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
	@echo "tools present: $(TOOL_COMMANDS)"

.PHONY: tools-present

# Four-state simulation for the project's own checks
SIMULATE = tools/simulate.sh
