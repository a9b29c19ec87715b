# expect: full load at TT over its bar
# The earlier run's full-load cell power at TT is lowered by a tenth, as
# if that release had drawn less there and nowhere else.
$1 == "\"power\":"                { power = 1 }
power && $1 == "\"TT\":"          { corner = 1 }
corner && $1 == "\"full\":"       { full = 1 }
full && $1 == "\"standard_mw\":"  { sub(/: [0-9.]+/, ": " sprintf("%.6f", 0.9 * $2)); power = corner = full = 0 }
{ print }
