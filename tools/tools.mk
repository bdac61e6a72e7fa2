# Tools

# Synthesis
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = $(PROJECT_DIR)/tools/synth.tcl

# Place and route, run through the stock flow's Makefile
export OPENROAD_EXE = /usr/local/bin/laypnr

# Stop early where a tool is missing
check-tools:
	@for tool in $(SYNTHESIS) $(OPENROAD_EXE) openroad signoff; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
