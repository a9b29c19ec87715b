# The lanes clock gate is enabled in every cycle.
# Survivor 20 of the derivative's mutant check (clock_root line 32). The
# lanes_enable flop drives only u_lanes_gate, whose port is tied.
s/^\(    \.enable      (\)lanes_enable),/\11'b1),/
