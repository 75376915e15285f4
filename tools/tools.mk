# Tools that run the flow's stages

# synthesis
SYNTH_RUN := gatesyn tools/synth.tcl

# a metal-only patch, mapped onto the kinds of the spare cells
METAL_MAP_RUN := gatesyn tools/spare_map.tcl

# Options of the metal-only route: the router's antenna cure adds diodes
# unless it is held to metal bridges.
METAL_ROUTE_OPTIONS := -bridge_antennas

# floorplan, power grid, scan swap and placement
PNR_RUN := laypnr -exit

# Versions go into every stage's settings, so a new tool build reruns it.
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1) $(shell laypnr -version 2>/dev/null | head -1)
