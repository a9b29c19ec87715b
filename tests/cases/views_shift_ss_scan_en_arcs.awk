# expect: sddmm_engine_ss_shift: scan_en with setup and hold from the same clocks (setup from none, hold from none)
# Every setup and hold arc of scan_en is taken out of the slow shift model,
# as a model written with scan_en held by case analysis has none.
/pin\("scan_en"\)/ {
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
