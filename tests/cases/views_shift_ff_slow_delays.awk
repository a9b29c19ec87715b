# expect: ; not faster: scan_out[0]
# Every delay of the fast shift model is tripled, so that it is no faster
# than the slow model, as a model written in a session that also holds the
# slow corner can be.
/cell_(rise|fall)\(/ {
    table = 1
    print
    next
}

table && /[}]/ {
    table = 0
}

table {
    line = $0
    scaled = ""
    while (match(line, /[0-9]+(\.[0-9]+)?/)) {
        scaled = scaled substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) * 3)
        line = substr(line, RSTART + RLENGTH)
    }
    print scaled line
    next
}

{ print }
