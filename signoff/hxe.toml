include = ["signoff/hxe.limits.toml", "signoff/hxe.power.toml", "signoff/hxe.common.toml"]
design = "design.json"

[files]
synth = "build/synth/hxe.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_shift.sdc"]
