# expect: goes to RVT only
# The buffer behind port scan_en, the root of the scan enable tree, is drawn
# as LVT in the final layout. The recovery may take that tree to RVT alone.
BEGIN {
    while ((getline line < ARGV[1]) > 0) {
        if (line ~ /^ *- scan_en \( PIN scan_en \)/) {
            split(line, words, " ")
            root = words[8]
            break
        }
    }
    close(ARGV[1])
}
/^ *- / && $2 == root && $3 ~ /_ASAP7_75t_(R|SL)$/ {
    sub(/_ASAP7_75t_(R|SL) /, "_ASAP7_75t_L ")
}
{ print }
