# expect: clk register skew
# The launching register of the worst clk pair is clocked 100 ps later, more
# than the miss path's margin. The total moves with it, so that the report
# still adds up.
$1 == "Clock" {
    clock = $2
}

clock == "clk" && $2 == "source" && $3 == "latency" {
    $1 = sprintf("%.2f", $1 + 100)
}

clock == "clk" && $2 == "setup" && $3 == "skew" {
    $1 = sprintf("%.2f", $1 + 100)
}

{ print }
