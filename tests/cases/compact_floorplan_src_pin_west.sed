# expect: source row pins on the north edge within
# The source row's valid pin is moved west along the north edge, over bank 1.
/- src_valid + NET src_valid/,/PLACED/s/PLACED ( [0-9]* /PLACED ( 70000 /
