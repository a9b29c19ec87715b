# expect: clocked
# The first tag macro's clock pin arrives 200 ps later, past the bound
# against the miss entries.
$1 == "sink" && $3 == "macro" && $8 ~ /^u_tag_lookup[.]u_tag0[.]u_macro\// {
    $6 += 200
    $7 += 200
}

{ print }
