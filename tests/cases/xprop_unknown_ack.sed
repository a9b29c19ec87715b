# expect: unknown reg_ack 1 times
# The first sample after the resets shows reg_ack unknown.
0,/^sample /s/^\(sample [0-9.]* [01xXzZ]\{5\}\)[01]$/\1x/
