# expect: spare_c00_gate ENA on spare_c00_low
# The clock gate of spare cluster 00 keeps its enable tied low, as in release 2.1.
/ spare_c00_gate (/,/;/s/\.ENA(spare_c00_high)/.ENA(spare_c00_low)/
