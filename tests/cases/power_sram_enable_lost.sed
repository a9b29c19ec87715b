# expect: no enable pin of
# The chip enables of the banks and the tag macro drop out of the idle dump,
# as if the dump stopped above the macros' pins.
/^\$var wire 1 [^ ]* ce_in \$end$/d
