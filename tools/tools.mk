# Tools of the flow

# Synthesis
SYNTHESIS_EXE := $(shell command -v gatesyn)
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIZE = $(SYNTHESIS_EXE) $(SYNTHESIS_SCRIPT)

# Floorplan, placement and routing, driven by the flow's scripts
export OPENROAD_EXE := $(shell command -v laypnr)
LAYOUT_EXE = $(OPENROAD_EXE)
