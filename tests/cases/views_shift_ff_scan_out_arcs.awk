# expect: sddmm_engine_ff_shift: 9 scan outputs, each with an arc from a clock edge; misses: scan_out[8]
# The clock to output arcs of scan_out[8] are taken out of the fast shift
# model.
/pin\("scan_out\[8\]"\)/ {
    inside = 1
    depth = 0
}

inside && !held && /timing\(\) *[{]/ {
    held = 1
    group = ""
    level = 0
}

held {
    group = group $0 "\n"
    level += gsub(/[{]/, "{") - gsub(/[}]/, "}")
    if (level == 0) {
        held = 0
        if (group !~ /timing_type : (rising|falling)_edge/)
            printf "%s", group
    }
    next
}

inside {
    depth += gsub(/[{]/, "{") - gsub(/[}]/, "}")
    if (depth <= 0)
        inside = 0
}

{ print }
