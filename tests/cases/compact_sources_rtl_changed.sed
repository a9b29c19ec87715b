# expect: rtl/tag_lookup.sv differs from the reference
# One blank is added to the first line of the tag lookup's copy that holds a begin.
0,/begin/s/begin/begin /
