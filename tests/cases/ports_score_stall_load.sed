# unit score_output
# A stalled score is overwritten by the next one.
s/^  assign load_if_stalled = send_found & ~score_valid;/  assign load_if_stalled = send_found;/
