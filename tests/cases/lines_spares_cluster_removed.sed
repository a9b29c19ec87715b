# expect: clusters numbered 00 to 70; missing 41
# Spare cluster 41 of the 256-line derivative is taken out of the layout. The derivative's clusters overlap enough that every cell keeps one within reach, so the check finds the gap in the numbering and the netlist's spares missing from the layout.
/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c41_/d}
