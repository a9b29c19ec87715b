# expect: score stream pins on the east edge; misses: score_valid on the west
# The score stream's valid pin is moved to the west edge.
/- score_valid + NET score_valid/,/PLACED/s/PLACED ( [0-9]* /PLACED ( 42 /
