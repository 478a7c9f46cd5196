include = ["signoff/hxe.limits.toml", "signoff/hxe.power.toml", "signoff/hxe.common.toml"]
name = "hxe-eco1"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/hxe.v"
def = "build/eco/flow/eco1_final.def"
gds = "build/eco/flow/eco1_final.gds"

# FROZEN LAYOUT
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a functional change in the metal layers alone on release 1.3's final layout, built from its spare cells"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edit changes 14 nets: 5 new ones, and 9 that gained or lost a pin (7 signal nets and the tie nets of
# clusters 11 and 12). No other net may be rerouted.
[[goal]]
figure = "nets_rerouted"
max = 14

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hxe_shift.sdc"]
