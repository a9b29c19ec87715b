# unit src_buffer
# A beat offered while src_ready is low is written into the row.
s/^      assign beat_armed  = src_ready & (load_row == 1'(row)) & (load_beat == 2'(beat));/      assign beat_armed  = (load_row == 1'(row)) \& (load_beat == 2'(beat));/
