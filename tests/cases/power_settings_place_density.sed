# expect: differing variables read by the scripts: place_density
# The release's own lines raise the global placement density from 0.66 to
# 0.70, so the placement taken from release 4.0 would no longer be its own.
$a set place_density        0.70
