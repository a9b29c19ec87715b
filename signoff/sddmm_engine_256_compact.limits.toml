# ------------------------------------------------------------------------------
# sddmm_engine_256_compact.limits.toml    limits of the compact derivative
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Release 3.0's design, about 38,000 placed cells with its spares; this is a
# ceiling of twice that.
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each macro is accessed every cycle. A 256x256 bank is taken at twice the
# specification's 3.0 mW for the 256x128, for twice the word width.
[power]
macro_mw.fakeram7_256x256  = 6.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_64x28    = 1.0

[timing]
max_delay_ns = 0.943

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name       = "edge_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "src_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "score_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name       = "axi_*"
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name      = "reg_*"
modes     = ["func", "shift"]
input_ns  = [0, 5.0]
output_ns = [0, 5.0]

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Sustained hits, printed by the testbench's workload run as FIGURE cycles_per_edge.
[[goal]]
figure = "bench_cycles_per_edge"
max    = 8.0

# Area recovery: at most 85% of release 3.0's die of 31,655.8 um2, at about
# 1.4:1 with the released pin sides.
[[goal]]
figure = "die_area_um2"
max    = 26900
