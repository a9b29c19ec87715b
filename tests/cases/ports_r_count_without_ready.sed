# unit fill_path
# A beat offered while the skid buffer is full is counted.
s/^  assign count_if_valid = axi_rready ? count_if_push : count_if_idle;/  assign count_if_valid = count_if_push;/
