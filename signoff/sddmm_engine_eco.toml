# ------------------------------------------------------------------------------
# sddmm_engine_eco.toml    sign-off configuration of release 1.1
# ------------------------------------------------------------------------------

include = "signoff/sddmm_engine.limits.toml"
name    = "sddmm_engine-eco"
design  = "build/eco/design.json"

[files]
synth = "build/eco/flow/synth/sddmm_engine.v"
def   = "build/eco/flow/final/sddmm_engine.def"
gds   = "build/eco/flow/final/sddmm_engine.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# Frozen outline
# ------------------------------------------------------------------------------

# Release 1.1 replaces 1.0 on the chip: its outline, pins and their order are
# those of the released 1.0 layout. Its cells are placed anew.
[frozen]
start  = "build/flow/final/sddmm_engine.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in replacement of release 1.0"
