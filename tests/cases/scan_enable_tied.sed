# expect: SCAN FAIL: 1 of 9 chains shifted wrongly
# The first scan flop in the netlist has its scan enable tied low, so the
# chain is whole but that stage captures its functional input.
/^ SDF[HL]x/,/;/{
  s/\.SE([^)]*)/.SE(1'b0)/
  T
  :rest
  n
  b rest
}
