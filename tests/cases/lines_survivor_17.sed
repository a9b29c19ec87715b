# The clock gate of bank 0 is enabled in every cycle.
# Survivor 17 of the derivative's mutant check (clock_gate line 12, pin ENA
# of u_clock_root.u_bank0_gate.u_cell). The enable port of u_bank0_gate is
# tied, so the other gates keep their enables.
s/^\(    \.enable      (\)bank_enable\[0\]),/\11'b1),/
