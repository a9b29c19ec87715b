# expect: spare flops on no scan chain
# The first flop of spare cluster 00 leaves its scan chain, which is closed over it.
/ spare_c00_flop0 \(/ {
    inside = 1
}
inside && match($0, /\.SI\([^)]*\)/) {
    from = substr($0, RSTART + 4, RLENGTH - 5)
    sub(/\.SI\([^)]*\)/, ".SI(spare_c00_low)")
}
inside && match($0, /\.QN\([^)]*\)/) {
    to = substr($0, RSTART + 4, RLENGTH - 5)
    sub(/\.QN\([^)]*\)/, ".QN(spare_c00_flop0_loose)")
}
inside && /;[[:space:]]*$/ {
    inside = 0
    print
    print " assign " to " = " from ";"
    next
}
{
    print
}
