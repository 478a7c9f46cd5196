include = ["signoff/hxe.limits.toml", "signoff/hxe_square.power.toml", "signoff/hxe.common.toml"]
name = "hxe-square"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/hxe.v"
def = "build/square/flow/6_final.def"
gds = "build/square/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_shift.sdc"]

# FROZEN PORTS
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pin_order"]
reason = "the square derivative keeps every port of release 1.3 and the order of the pins on each edge, so that both neighbours' pin orders still hold; die, core and pin places are its own"
