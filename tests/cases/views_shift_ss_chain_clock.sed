# expect: sddmm_engine_ss_shift: 9 chains, each in and out on one clock (clk 8); misses: chain 8 (scan_in on reg_clk, scan_out on clk)
# The slow shift model launches scan_out[8] from clk, though chain 8 shifts
# on reg_clk.
/pin("scan_out\[8\]")/,/^    }$/s/related_pin : "reg_clk"/related_pin : "clk"/
