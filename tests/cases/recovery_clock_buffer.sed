# expect: is on clock net
# The first clock tree buffer of the layout is swapped from LVT to RVT.
/^COMPONENTS/,/^END COMPONENTS/{0,/^\( *- clkbuf_[^ ]* [A-Za-z0-9]*_ASAP7_75t_\)L /s//\1R /}
