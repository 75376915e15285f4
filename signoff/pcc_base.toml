# Release 1.0's final layout, which make rebuilds from the frozen sources
# and on which the functional ECO of release 1.1 starts (signoff/pcc.toml).
# The flow's power grid step writes the feed points (power.sources).
include = ["signoff/pcc.limits.toml", "$flow_dir/power_sources.toml", "signoff/pcc.common.toml"]
name = "pcc-base"
design = "design.json"

[vars]
synth_dir = "build/synth"
flow_dir = "build/flow"
handoff_dir = "build/handoff"
views_dir = "build/flow/views"

# the routed layout with its fill cells, and its stream
[files]
synth = "$synth_dir/pcc.v"
def = "$flow_dir/pcc.def"
gds = "$flow_dir/pcc.gds"

# The hand-off views in views/ are those of the ECO's layout (signoff/pcc_eco.toml).
# Release 1.0's own views stand at its tag.
