# Tools that run the flow's stages

# synthesis
SYNTH_RUN := gatesyn tools/synth.tcl

# floorplan, power grid, scan swap and placement
PNR_RUN := laypnr -exit

# Versions go into every stage's settings, so a new tool build reruns it.
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1) $(shell laypnr -version 2>/dev/null | head -1)
