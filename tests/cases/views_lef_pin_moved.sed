# expect: misses: clk (LEF M5 100.008 0 100.032 0.084, DEF M5
# The compute clock pin of the abstract is drawn away from where the layout
# places it.
/^  PIN clk$/,/^  END clk$/s/RECT .*/RECT  100.008 0 100.032 0.084 ;/
