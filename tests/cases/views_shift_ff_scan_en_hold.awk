# expect: sddmm_engine_ff_shift: scan_en with setup and hold from the same clocks (setup from clk reg_clk, hold from clk)
# The fast shift model loses the hold arc of scan_en from reg_clk, so that
# chain 8 would take scan_en without a hold check.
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
        if (group !~ /related_pin : "reg_clk"/ || group !~ /timing_type : hold_(rising|falling)/)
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
