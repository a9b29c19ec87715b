# expect: misses: M3
# The obstruction on M3 is taken out of the abstract, so the top could route
# M3 across the macro.
/^  OBS$/,/^  END$/{
/^ *LAYER M3 ;$/{
N
d
}
}
