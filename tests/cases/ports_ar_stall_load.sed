# unit miss_ctrl
# A stalled AR request is replaced by the next pending one.
s/^  assign ar_load_if_stalled = ar_any & !axi_arvalid;/  assign ar_load_if_stalled = ar_any;/
