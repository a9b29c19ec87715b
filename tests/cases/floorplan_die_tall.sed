# expect: FAIL  outline      die
# The die is drawn 129.23 um tall, about 8 um more than the core and its margin.
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \1 129230 ) ;/
