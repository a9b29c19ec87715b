# expect: netlist adds u_tag_lookup.u_tag_gate.u_cell/SE, lacks u_tag_lookup.u_tag_gate.u_cell/ENA
# The enable and the test enable of the tag clock gate are wired to each
# other's nets.
function net_start(text, pin) {
    return index(text, "." pin "(") + length(pin) + 2
}

function net_of(text, pin,    start) {
    start = net_start(text, pin)
    return substr(text, start, index(substr(text, start), ")") - 1)
}

function rewire(text, pin, net,    start, old) {
    start = net_start(text, pin)
    old = net_of(text, pin)
    return substr(text, 1, start - 1) net substr(text, start + length(old))
}

index($0, "\\u_tag_lookup.u_tag_gate.u_cell ") {
    held = 1
    block = ""
}

held {
    block = block $0 "\n"
    if ($0 ~ /\);$/) {
        held = 0
        enable = net_of(block, "ENA")
        test = net_of(block, "SE")
        block = rewire(block, "ENA", test)
        block = rewire(block, "SE", enable)
        printf "%s", block
    }
    next
}

{ print }
