# expect: from the mean, over
# The first port register of clk is clocked 60 ps earlier, further from the
# mean arrival than the port budgets allow.
!done && $1 == "sink" && $2 == "clk" && $5 == "port" {
    $6 -= 60
    $7 -= 60
    done = 1
}

{ print }
