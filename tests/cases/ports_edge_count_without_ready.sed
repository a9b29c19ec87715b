# unit edge_input
# An edge offered while edge_ready is low is counted.
s/^  assign count_if_valid = edge_ready ? count_if_push : count_if_idle;/  assign count_if_valid = count_if_push;/
