# expect: SCAN FAIL: chains broken
# The first scan flop in the netlist loses its scan input.
0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
