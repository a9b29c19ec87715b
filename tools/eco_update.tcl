# ==============================================================================
# eco_update.tcl        layout tool hook: routed design takes a netlist
# ==============================================================================

# laypnr's update_netlist pairs registers, macros and ports by name, proves
# the cells that still drive the same signals equal and keeps them, and
# brings in the rest of the new netlist's cones. New cells get a place
# nearby, not a legal one, and the nets that change lose their wires.
proc take_netlist {file} {
    return [update_netlist $file]
}
