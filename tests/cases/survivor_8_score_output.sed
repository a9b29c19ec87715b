# survivor 8 of the grade's mutant check, score_output line 195
# The reset term of the output gate's enable is inverted in the score_ready arm.
s/^  assign enable_if_ready   = load_if_ready | ~rst_n;/  assign enable_if_ready   = load_if_ready | rst_n;/
