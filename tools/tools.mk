# Tools

# Synthesis
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = $(PROJECT_DIR)/tools/synth.tcl

# Place and route, run through the stock flow's Makefile
export OPENROAD_EXE = /usr/local/bin/laypnr

# Hold repair keeps no slack beyond the stage's margin at ends that meet it. Without this option laypnr pads such ends
# further for coupling and variation, which the margins derived from extraction against sign-off already cover.
export HOLD_REPAIR_ARGS = -hold_missed_only

# Repair after detailed routing, which has its own command in laypnr
export ROUTED_REPAIR_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl

# Stop early where a tool is missing
check-tools:
	@for tool in $(SYNTHESIS) $(OPENROAD_EXE) openroad signoff; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
