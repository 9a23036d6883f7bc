# Tools of the flow

# Synthesis
SYNTHESIS_EXE := $(shell command -v gatesyn)
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIZE = $(SYNTHESIS_EXE) $(SYNTHESIS_SCRIPT)

# Floorplan, placement and routing, driven by the flow's scripts
export OPENROAD_EXE := $(shell command -v laypnr)
LAYOUT_EXE = $(OPENROAD_EXE)

# Clock tree builder options: leaves of 8 for the library's fanout limit, a bound on skew, without
# which the builder spends skew on timing, and buffers of drive 4 and up, since a sg13g2_buf_2 in
# the trunk drove 900 um to the uplink FIFO and left it 0.5 ns behind the mean
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Rules of the project's checks that run these tools themselves, included by the checks' make file
TOOL_RULES = tools/eqcheck.mk
