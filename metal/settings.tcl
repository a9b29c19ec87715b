# ==============================================================================
# settings.tcl        release 2.2 metal ECO settings, by stage
# ==============================================================================

# Plain 'set' lines only, read over flow/config.tcl.

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# FILL_ERROR takes three cells of spare cluster 4, the control-strip cluster
# nearest the FILL_ERRORS counter and the read data register of bit 3. The
# nets are 2.1's, read from its final netlist:
#   net379      reset or FILL_ERRORS clear, inverted, the counter's reload
#   _07879_     FILL_ERRORS counter gate output, ahead of its tree buffer
#   _09695_     STATUS address select, low active
#   _09744_     read data bit 3 of the other registers, a product term
# The flop then loads 1 on a counted event and 0 on reset or clear, and
# STATUS[3] joins the product term of read data bit 3 through the OAI.
set eco_flop          spare_c04_flop0
set eco_connections   {
    spare_c04_flop0 D   net379
    spare_c04_flop0 CLK _07879_
    spare_c04_oai   A1  _09695_
    spare_c04_oai   A2  spare_c04_flop0_scan
    spare_c04_oai   B   _09744_
    spare_c04_oai   Y   status_fill_error_term_n
    spare_c04_inv0  A   status_fill_error_term_n
    spare_c04_inv0  Y   status_fill_error_term
    _30401_         A2  status_fill_error_term
}

# Hold on the chain. The FILL_ERROR flop is now clocked 44 ps ahead of the
# cluster's other flop, which its scan output feeds: hold at FF was -9.1 ps
# without the cluster's spare buffer in between.
lappend eco_connections \
    spare_c04_buffer A  spare_c04_flop0_scan \
    spare_c04_buffer Y  status_fill_error_scan \
    spare_c04_flop1  SI status_fill_error_scan

# Each cluster gate's enable moves from the cluster's TIELO to its TIEHI.
set eco_gate_pattern  spare_c*_gate
set eco_gate_enable   ENA

# Nets that the ECO cuts, taps or re-ties must have no shape here.
set eco_held_layers   {M6 M7 M8 M9}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set eco_route_layers  {M2 M5}
