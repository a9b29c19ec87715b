# expect: is not a like-footprint swap
# The first unnamed x1 inverter of the layout is resized to x2.
/^COMPONENTS/,/^END COMPONENTS/{0,/^\( *- _[0-9]*_ INV\)x1\(_ASAP7_75t_\)/s//\1x2\2/}
