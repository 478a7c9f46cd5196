include = ["signoff/hxe-1g25.limits.toml", "signoff/hxe.power.toml", "signoff/hxe.common.toml"]
name = "hxe-1g25"
design = "build/1g25/design.json"

[files]
synth = "build/1g25/synth/hxe.v"
def = "build/1g25/flow/6_final.def"
gds = "build/1g25/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hxe_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_1g25_shift.sdc"]

# FROZEN FRAME
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade drops into release 1.3's place in the node ASIC's floorplan: same die, ports and pins"
