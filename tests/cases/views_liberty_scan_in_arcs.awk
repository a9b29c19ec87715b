# expect: sddmm_engine_ss: 9 scan inputs, each with setup and hold; misses: scan_in[2]
# The setup and hold arcs of scan_in[2] are taken out of the model, as
# release 2.1's models lacked them.
/pin\("scan_in\[2\]"\)/ {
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
        if (group !~ /timing_type : (setup|hold)_(rising|falling)/)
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
