include = ["signoff/hxe-lp.limits.toml", "signoff/hxe.power.toml", "signoff/hxe.common.toml"]
name = "hxe-lp"
design = "build/lp/design.json"

# The final layout; a placed one (-D stage=2_place) serves the trial of the netlist checks before routing.
[vars]
stage = "6_final"

[files]
synth = "build/lp/synth/hxe.v"
def = "build/lp/flow/$stage.def"
gds = "build/lp/flow/$stage.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_shift.sdc"]

# FROZEN FRAME
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the power-recovered level drops into release 1.3's place in the node ASIC's floorplan: same die, ports and pins"
