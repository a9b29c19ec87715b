# expect: clusters numbered 00 to 46; missing 41
# Spare cluster 41 of the compact layout is taken out, so the check finds the gap in the numbering and the netlist's spares missing from the layout.
/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c41_/d}
