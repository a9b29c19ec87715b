# expect: FAIL  outline      die
# The die is drawn 215.00 um wide, 32,392 um2 against the goal's 32,300.
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 215000 \2 ) ;/
