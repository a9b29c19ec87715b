# ------------------------------------------------------------------------------
# sddmm_engine_eco.toml    sign-off configuration of the 1.1 ECO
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
# Frozen layout
# ------------------------------------------------------------------------------

# The released 1.0 layout is the start. The cells that the ECO adds carry
# "eco" in their names, apart from the new counter's flops and clock gate,
# which keep their RTL names. The removed cells are the read path's old
# gates, which the netlist update swept when the new counter joined it.
[frozen]
start  = "build/flow/final/sddmm_engine.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "*eco*",
    "u_csr.g_counter[6].u_gate.u_cell",
    "u_csr.counter[192]$_SDFFE_PP0P_",
    "u_csr.counter[193]$_SDFFE_PP0P_",
    "u_csr.counter[194]$_SDFFE_PP0P_",
    "u_csr.counter[195]$_SDFFE_PP0P_",
    "u_csr.counter[196]$_SDFFE_PP0P_",
    "u_csr.counter[197]$_SDFFE_PP0P_",
    "u_csr.counter[198]$_SDFFE_PP0P_",
    "u_csr.counter[199]$_SDFFE_PP0P_",
    "u_csr.counter[200]$_SDFFE_PP0P_",
    "u_csr.counter[201]$_SDFFE_PP0P_",
    "u_csr.counter[202]$_SDFFE_PP0P_",
    "u_csr.counter[203]$_SDFFE_PP0P_",
    "u_csr.counter[204]$_SDFFE_PP0P_",
    "u_csr.counter[205]$_SDFFE_PP0P_",
    "u_csr.counter[206]$_SDFFE_PP0P_",
    "u_csr.counter[207]$_SDFFE_PP0P_",
    "u_csr.counter[208]$_SDFFE_PP0P_",
    "u_csr.counter[209]$_SDFFE_PP0P_",
    "u_csr.counter[210]$_SDFFE_PP0P_",
    "u_csr.counter[211]$_SDFFE_PP0P_",
    "u_csr.counter[212]$_SDFFE_PP0P_",
    "u_csr.counter[213]$_SDFFE_PP0P_",
    "u_csr.counter[214]$_SDFFE_PP0P_",
    "u_csr.counter[215]$_SDFFE_PP0P_",
    "u_csr.counter[216]$_SDFFE_PP0P_",
    "u_csr.counter[217]$_SDFFE_PP0P_",
    "u_csr.counter[218]$_SDFFE_PP0P_",
    "u_csr.counter[219]$_SDFFE_PP0P_",
    "u_csr.counter[220]$_SDFFE_PP0P_",
    "u_csr.counter[221]$_SDFFE_PP0P_",
    "u_csr.counter[222]$_SDFFE_PP0P_",
    "u_csr.counter[223]$_SDFFE_PP0P_",
    "_30195_",
    "_30196_",
    "_30199_",
    "_30200_",
    "_30201_",
    "_30202_",
    "_30205_",
    "_30206_",
    "_30207_",
    "_30210_",
    "_30211_",
    "_30212_",
    "_30220_",
    "_30221_",
    "_30222_",
    "_30226_",
    "_30227_",
    "_30228_",
    "_30229_",
    "_30231_",
    "_30232_",
    "_30233_",
    "_30246_",
    "_30247_",
    "_30266_",
    "_30267_",
    "_30276_",
    "_30277_",
    "_30285_",
    "_30292_",
    "_30293_",
    "_30302_",
    "_30303_",
    "_30312_",
    "_30313_",
    "_30321_",
    "_30322_",
    "_30326_",
    "_30328_",
    "_30329_",
    "_30330_",
    "_30333_",
    "_30334_",
    "_30335_",
    "_30343_",
    "_30344_",
    "_30345_",
    "_30347_",
    "_30351_",
    "_30356_",
    "_30357_",
    "_30362_",
    "_30367_",
    "_30368_",
    "_30372_"
]
reason = "BUSY_CYCLES: the new counter, its clock gate and buffer, the rebuilt read path and the repair of their paths"

# ------------------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------------------

# Bounds fixed from the size of the change before the layout ECO ran: the
# patched RTL synthesizes to 472 cells more than the released RTL, no
# released cell is sized or moved, at most two cells of each of the 32 read
# data bits are rebuilt, and an added cell touches three nets on average.
[[goal]]
figure = "cells_added"
max    = 472

[[goal]]
figure = "cells_removed"
max    = 64

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1416
