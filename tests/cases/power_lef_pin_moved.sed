# expect: pin src_valid shapes: reference has M5 RECT 126.72 136.536 126.744 136.62, candidate has M5 RECT 126.768 136.536 126.792 136.62
# The source stream's valid pin is drawn one M5 pitch (0.048 um) east of
# where release 4.0 places it.
s/^        RECT  126\.72 136\.536 126\.744 136\.62 ;$/        RECT  126.768 136.536 126.792 136.62 ;/
