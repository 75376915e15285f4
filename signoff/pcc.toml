# Release 1.6: the block laid out anew by the flow from rtl/, at release
# 1.1's outline, floorplan and pins, with lock detectors that judge each
# error against the estimate's own level. The flow's power grid step writes
# the feed points (power.sources).
include = ["signoff/pcc.limits.toml", "$flow_dir/power_sources.toml", "signoff/pcc.common.toml"]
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

# hand-off views committed in views/, written by make handoff
[[rebuilt]]
committed = "views/pcc.lef"
built = "$handoff_dir/pcc.lef"

[[rebuilt]]
committed = "views/pcc_*.lib"
built = "$handoff_dir/pcc_*.lib"

# A chain that passes from one clock tree to the next does so through a
# lockup latch clocked by the launching tree.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sky130_fd_sc_hd__dlxtn) that the stitch adds where a chain passes from one clock tree to the next"

# Release 1.4 recovered power by clock gating, and the block keeps it: at
# most 125.0 mW on the workload at tt, 15% below release 1.3's 147.6 mW by
# the same check.
[[goal]]
figure = "power_mw"
max = 125.0
