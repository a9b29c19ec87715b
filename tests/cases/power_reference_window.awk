# expect: the full window differs from the reference's
# The earlier run's full window opens 0.1 ns later than this run's, so its
# figures were not measured on the same cycles.
$1 == "\"start_ns\":" && !shifted { sub(/: [0-9.]+/, ": " sprintf("%.3f", $2 + 0.1)); shifted = 1 }
{ print }
