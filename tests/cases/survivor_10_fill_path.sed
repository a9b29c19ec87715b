# survivor 10 of the grade's mutant check, fill_path line 194
# The bank match of bank 1 is stuck at 1 in its fill request.
s/^    assign bank_request\[bank\] = next_valid & next_bank_match;/    assign bank_request[bank] = next_valid \& (next_bank_match | (bank == 1));/
