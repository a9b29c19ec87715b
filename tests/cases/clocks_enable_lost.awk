# expect: CLOCKS FAIL: cannot run: no enable reported for
# The enable of the lanes gate is missing from the report, as when its flop
# is not found, so the gate's enable path cannot be judged.
$1 == "enable" && $3 ~ /lanes_gate/ {
    next
}

{ print }
