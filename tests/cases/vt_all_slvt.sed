# expect: VT FAIL: SLVT
# Every RVT standard cell of the layout is turned into its SLVT twin.
/^COMPONENTS/,/^END COMPONENTS/s/\(_ASAP7_75t_\)R\b/\1SL/
