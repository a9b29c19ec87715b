# expect: spare flops, 2 unclocked
# The test enable of cluster 0's flop gate is held low in shift mode.
$a set_case_analysis 0 [get_pins spare_c00_gate/SE]
