# expect: not equivalent, LOCKSTEP FAIL
# The hold register keeps the compare with the valid bits of the edge's
# first cycle in the second stage, and the decision does not apply the
# current ones, so a fill or a flush while the edge waits is missed.
s/hold_equal <= '1;/hold_equal <= '0;/
s/hold_equal <= tag_equal;/hold_equal <= tag_equal \& set_valid;/
s/(set_valid\[way\] & !use_macro & stored_equal\[way\])/(!use_macro \& (l2_first ? set_valid[way] \& forward_equal[way] : hold_equal[way]))/
