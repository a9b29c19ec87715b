# The hold register of join level 0 loads on every valid word, odd ones too.
# Survivor 13 of the derivative's mutant check (add_tree line 70), in
# g_join[0] alone: the word index bit is dropped only where level is 0.
s/^\(    assign hold_load = join_valid\[level\] \)& !join_word\[level\]\[level\];/\1\& ((level == 0) | !join_word[level][level]);/
