# expect: um of every cluster
# Spare cluster 41, outside the control strip, is taken out of the layout.
/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c41_/d}
