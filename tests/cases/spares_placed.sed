# expect: spare_c00_tielo is PLACED
# The low tie of spare cluster 00 is left free for the placer to move.
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- spare_c00_tielo [^ ]* + \)FIXED/\1PLACED/
