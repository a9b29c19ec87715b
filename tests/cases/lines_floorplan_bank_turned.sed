# expect: is N (target FN)
# The first bank of the 256-line derivative is turned back to R0, so its pins face away from its channel.
0,/fakeram7_256x256 + FIXED (\(.*\)) FN /s//fakeram7_256x256 + FIXED (\1) N /
