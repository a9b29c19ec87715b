# expect: ENABLES FAIL: paths from scan_en's arrival at the other clock remain
# The false paths of scan_en's arrival at the other clock are dropped, so
# each SE pin is also timed from the other clock's arrival.
/^set_false_path -from \[get_clocks clk\] -to \$reg_clk_enables/d
/^set_false_path -from \[get_clocks reg_clk\] -to \$clk_enables/d
