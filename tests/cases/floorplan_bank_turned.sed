# expect: is N (target FN)
# The first bank is turned back to R0, so its pins face away from its channel.
0,/fakeram_256x128 + FIXED (\(.*\)) FN /s//fakeram_256x128 + FIXED (\1) N /
