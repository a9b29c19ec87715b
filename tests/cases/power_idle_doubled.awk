# expect: toggles in the idle dump at a period of
# The changes of the idle window are played twice over within the same
# window, so that its activity doubles.
BEGIN {
    copies = 2
}

/^#[0-9]+$/ {
    time = substr($0, 2) + 0
    if (!seen) {
        start = time
        seen = 1
    }
    stop = time
}

END {
    span = int((stop - start) / copies)
    last = -1
    for (copy = 0; copy < copies; copy++) {
        header = 1
        while ((getline line < FILENAME) > 0) {
            if (line ~ /^#[0-9]+$/) {
                header = 0
                time = substr(line, 2) + 0
                if (time == stop) {
                    continue
                }
                mapped = start + copy * span + int((time - start) / copies)
                if (mapped != last) {
                    print "#" mapped
                    last = mapped
                }
            } else if (header) {
                if (copy == 0) {
                    print line
                }
            } else if (line != "$dumpvars" || copy == 0) {
                print line
            }
        }
        close(FILENAME)
    }
    print "#" stop
}
