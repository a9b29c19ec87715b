# ------------------------------------------------------------------------------
# sddmm_engine_256_compact_power.toml    sign-off configuration of release 4.1
# ------------------------------------------------------------------------------

include = "signoff/sddmm_engine_256_compact.limits.toml"
name    = "sddmm_engine_256_compact-power"
design  = "build/compact/design.json"

# Release 4.1's layout. Release 4.0's figure under the goal below was
# measured by this file with layout = "build/compact/flow".
[vars]
layout = "build/compact_power/flow"

# The reference netlist is the floorplan's, written after the spare cells
# were added: their flops hold their state in the functional mode and have
# no counterpart in the synthesized netlist.
[files]
synth = "$layout/floorplan/sddmm_engine.v"
def   = "$layout/final/sddmm_engine.def"
gds   = "$layout/final/sddmm_engine.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints of the releases, at the specification's period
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
name  = "fakeram7_256x256"
model = ["build/compact/src/rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["build/compact/src/rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/compact/src/rtl/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# No [[allow]] entry: the structure check finds no constant output among the
# spare cells, whose logic outputs are left unconnected, and an entry that
# matches no finding fails the check.

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The full-load window that the workload run prints. Standard-cell power
# in it must stay at 90% of release 4.0's or below: 4.0's final layout gave
# power_mw 52.028 and macro_power_mw 37.592 in this window, 14.436 mW of
# cells, measured by this file with layout = "build/compact/flow".
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 12.992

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

