# expect: POWER FAIL: idle
# The idle window is given the activity of the partial-load run, as if the
# engine kept taking edges when it should idle.
s|/idle\.vcd"|/partial.vcd"|
