# expect: cells beyond 18.0 um of every cluster
# The seven spare clusters of the derivative's north row (64 to 70, the last numbers) are taken out of the layout, so that standard cells there are left beyond every cluster's reach while the numbering stays whole.
/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c\(6[4-9]\|70\)_/d}
