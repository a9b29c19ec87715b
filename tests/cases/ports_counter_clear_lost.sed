# unit csr
# A write that clears a counter makes it count instead.
/^      end else if (counter_clear\[index\]) begin/,/^        counter\[index\] <= '0;/d
