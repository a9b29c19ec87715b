# expect: chain 3 runs from scan_in[3] to
# The port scan_in[3] is cut from its chain.
s/^\(    - scan_in\[3\]\) ( PIN scan_in\[3\] )/\1/
