# The replay queue's write data gate is enabled in every cycle.
# Survivor 15 of the derivative's mutant check (replay_queue line 44). The
# queue has one instance, u_replay_queue.
s/^\(    \.enable      (lookup_valid | \)!rst_n),/\11'b1),/
