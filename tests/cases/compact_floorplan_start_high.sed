# expect: FAIL  utilization  starting
# The die is drawn 131.00 um tall, so the floorplan's cells and macros fill about 69% of its core, above the fixed start of 66.2%.
s/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \1 131000 ) ;/
