# Release 1.5: release 1.4's base layers, with the lock flags of the two
# loops synchronized into STATUS by spare cells connected in metal and vias
# only. The base is rebuilt from release 1.4's commit (eco/base.mk), and its
# power grid writes the feed points (power.sources).
include = ["signoff/pcc.limits.toml", "$flow_dir/power_sources.toml", "signoff/pcc.common.toml"]
design = "design.json"

[vars]
synth_dir = "build/metal/synth"
flow_dir = "build/metal/flow"
base_flow = "build/base/src/build/flow"
handoff_dir = "build/handoff"
views_dir = "build/metal/flow/views"

# the routed layout with its fill cells, and its stream; the synthesized
# netlist is release 1.4's with the change merged in (eco/metal_synth.py)
[files]
synth = "$synth_dir/pcc.v"
def = "$flow_dir/pcc.def"
gds = "$flow_dir/pcc.gds"

# hand-off views committed in views/, written by make metal-handoff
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

# Only metal and via masks may change: every cell of release 1.4, fill and
# taps included, stays where it is, and so do the ports, pins, outline and
# clock trees.
[frozen]
start = "$base_flow/pcc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.5 is a metal-only change on release 1.4's base layers, made from its spare cells"

# Release 1.4 recovered power by clock gating, and release 1.5 keeps it: at
# most 125.0 mW on the workload at tt, 15% below release 1.3's 147.6 mW by
# the same check.
[[goal]]
figure = "power_mw"
max = 125.0
