# expect: root gate to leaf
# Every leaf of clk behind a root gate arrives 400 ps later, more than the
# whole of its gate's budget, so no layout can pass with it.
$1 == "sink" && $2 == "clk" && $4 != "-" {
    $5 += 400
    $6 += 400
}
{ print }
