# expect: FAIL  outline      die
# The die is drawn 197.00 um wide, 26,914 um2 against the compact goal of at most 26,900.
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 197000 \2 ) ;/
