# expect: IDEAL FAIL: under 64 ps with ideal clocks: Lookup and miss control 50.0 ps
# The worst path of the lookup and miss control leaves 50 ps with ideal
# clocks, under the 64 ps that the skew bound and the spares' reach take.
BEGIN { FS = OFS = "\t" }
$1 == "Lookup and miss control" && !done { $2 = "50.0"; done = 1 }
{ print }
