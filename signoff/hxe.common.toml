# PORT BUDGETS IN SCAN SHIFT AND OF THE SCAN PORTS
# Shift keeps the functional budgets of the west edge on every port; the scan ports enter on the north edge
# and take its 480 ps budget in functional mode, where they are held or unused.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# MACROS
# Timing from the kit's views; power from the specification's figures alone, since the views' own power
# is taken out of the copies that the Makefile writes (scripts/macro_power_views.py).
[[macro]]
name = "fakeram7_256x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef"
lib = "build/lib/power_views/fakeram7_256x256.lib"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "build/lib/power_views/fakeram7_256x32.lib"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "build/lib/power_views/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "build/lib/power_views/fakeram7_64x28.lib"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "build/lib/power_views/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; scan_en is low in functional mode"

# CROSSINGS
# Each reset port feeds only the two-flop reset synchroniser of its own domain.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta"]
reason = "asynchronous core reset, retimed by its own reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.meta"]
reason = "asynchronous APB reset, retimed by its own reset synchroniser"

# Each domain learns that the other is in reset through a two-flop chain, and holds its side of the
# handshakes in reset meanwhile.
[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.rst_out_n"]
to = ["u_apb_regs.u_apb_reset_to_core.meta"]
reason = "the APB domain's reset, retimed into core_clk so that the core closes its ports and clears its handshake side"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_side_rst_n"]
to = ["u_apb_regs.u_core_reset_to_apb.meta"]
reason = "the core side's stretched reset, retimed into apb_clk so that the APB side clears its handshake side and resends the configuration"

# Toggle handshakes: request and acknowledge toggles, each through a two-flop synchroniser whose reset is
# the handshake reset of its own domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_request", "u_apb_regs.restart_request", "u_apb_regs.read_request"]
to = ["u_apb_regs.u_cfg_request_sync.meta", "u_apb_regs.u_restart_request_sync.meta", "u_apb_regs.u_read_request_sync.meta"]
gated_by = ["u_apb_regs.core_side_rst_n", "u_apb_regs.apb_side_core_rst_n"]
reason = "request toggles of the configuration copy, the load restart and the core-register read, apb_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_acknowledge", "u_apb_regs.restart_acknowledge", "u_apb_regs.read_acknowledge"]
to = ["u_apb_regs.u_cfg_acknowledge_sync.meta", "u_apb_regs.u_restart_acknowledge_sync.meta", "u_apb_regs.u_read_acknowledge_sync.meta"]
gated_by = ["u_apb_reset_sync.rst_out_n", "u_apb_regs.u_core_reset_to_apb.rst_out_n"]
reason = "acknowledge toggles of the same three handshakes, core_clk to apb_clk"

# Data held steady from a request toggle until its acknowledge returns.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl_cfg_valid", "u_apb_regs.ctrl_sweep_parity", "u_apb_regs.face_enable_reg", "u_apb_regs.credit_limit_reg"]
to = ["u_apb_regs.copy_cfg_valid", "u_apb_regs.copy_sweep_parity", "u_apb_regs.copy_face_enable", "u_apb_regs.copy_credit_limit"]
reason = "the APB registers are the configuration copy's data, held until the acknowledge and taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_code"]
to = ["u_apb_regs.core_read_code"]
reason = "the register code of a core read, held until the acknowledge and taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_data"]
to = ["u_apb_regs.apb_prdata"]
reason = "the core read's holding register, written before the acknowledge toggles and read on the synchronised acknowledge"
