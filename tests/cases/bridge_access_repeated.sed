# expect: a counter clear lost events taken after its reg_ack rose
# survivor 17 of release 1.0's mutant check, reg_bridge line 179
# The clk side performs the access in every cycle of a raised request level.
s/^  assign access_valid = request_seen & ~ack_level;/  assign access_valid = request_seen;/
