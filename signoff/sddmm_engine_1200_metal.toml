# ------------------------------------------------------------------------------
# sddmm_engine_1200_metal.toml    sign-off configuration of release 2.2
# ------------------------------------------------------------------------------

include = "signoff/sddmm_engine_1200.limits.toml"
name    = "sddmm_engine_1200-metal"
design  = "build/metal/design.json"

# The reference is the patched RTL's synthesis with the spare clusters that
# the ECO leaves unused, their gates' enables tied high as in the layout.
[files]
synth = "build/metal/flow/reference/sddmm_engine.v"
def   = "build/metal/flow/final/sddmm_engine.def"
gds   = "build/metal/flow/final/sddmm_engine.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints of the releases, with the grade's compute period
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SDDMM_CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SDDMM_CLK_PERIOD_PS = "833" }

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_bridge.ack_level", "u_reg_bridge.request_level"]
gated_by = ["u_compute_ready.q"]
reason   = "register bridge request and acknowledge levels; the acknowledge synchronizer is cleared while clk is in reset"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_register_reset.first_stage", "u_register_reset.rst_n_out"]
reason = "register port reset, asserted asynchronously, released through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_compute_reset.first_stage", "u_compute_reset.rst_n_out", "u_port_reset.first_stage", "u_port_reset.rst_n_out"]
reason = "compute reset, asserted asynchronously, released through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_compute_ready.first_stage"]
reason = "compute reset sampled in reg_clk on both edges, so that reg_ack closes on a reg_clk edge"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.hold_addr", "u_reg_bridge.hold_write", "u_reg_bridge.hold_wdata"]
reason = "request fields held in reg_clk while the request level crosses; clk uses them only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.rdata_hold"]
to     = ["u_reg_bridge.reg_rdata"]
reason = "read data held in clk while the acknowledge level crosses; reg_clk loads it only after the acknowledge synchronizer"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

# Release 2.1's routed layout is the start. Only metal and via layers up to M5
# and V4 may change. The spare flop that holds FILL_ERROR leaves its cluster's
# clock for the FILL_ERRORS counter's gate, whose enable covers the flag's
# set, clear and reset, since the cluster's branch is closed at idle.
[frozen]
start  = "build/spare/flow/final/sddmm_engine.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
except = ["spare_c04_flop0"]
reason = "metal-only revision of release 2.1; spare_c04_flop0 is FILL_ERROR, clocked by the FILL_ERRORS counter gate"

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

# Bounds fixed from the size of the change before the layout ECO ran. No cell
# is added, removed, moved or resized. The 87 cluster gates re-tied change
# 174 tie nets. FILL_ERROR takes a spare flop (its D, clock and scan output
# nets and the clock net it leaves), an OAI21 (two tapped nets and a new
# output) and an inverter (a new output), and hold repair may put one spare
# buffer or inverter pair on one net (two nets): 184 nets in all.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 184
