# expect: spare_c00_gate ENA on spare_c00_high
# The clock gate of spare cluster 00 has its enable tied high.
/ spare_c00_gate (/,/;/s/\.ENA(spare_c00_low)/.ENA(spare_c00_high)/
