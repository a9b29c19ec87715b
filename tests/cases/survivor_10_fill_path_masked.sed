# survivor 10 of the grade's mutant check, bank 1 request masked on both sides
# bank_request[1] is driven as zero.
s/^    assign bank_request\[bank\] = \(.*\);$/    assign bank_request[bank] = (bank == 1) ? 1'b0 : (\1);/
