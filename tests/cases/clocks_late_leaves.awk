# expect: root gate lead
# Every leaf of clk behind a root gate arrives 400 ps later, so the lanes and
# miss gates lead their leaves by more than the enable budget allows.
$1 == "sink" && $2 == "clk" && $4 != "-" {
    $6 += 400
    $7 += 400
}

{ print }
