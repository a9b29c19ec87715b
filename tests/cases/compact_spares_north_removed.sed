# expect: cells beyond 18.0 um of every cluster
# The eight spare clusters at the top of both bank channels of the compact layout (45 to 52, the last numbers) are taken out, so that standard cells there are left beyond every cluster's reach while the numbering stays whole.
/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_c\(4[5-9]\|5[0-2]\)_/d}
