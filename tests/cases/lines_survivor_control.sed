# score_valid stays up while the port reset is asserted.
# Mutant 10 of the derivative's mutant check (sddmm_engine line 222), which
# the testbench catches.
s/^\(  assign score_valid = score_valid_register & \)port_rst_n;/\11'b1;/
