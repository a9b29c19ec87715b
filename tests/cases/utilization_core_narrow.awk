# expect: UTILIZATION FAIL: floorplan
# The floorplan's die loses half its width, and the core with it.
$1 == "DIEAREA" {
    $7 = int($7 * 0.5)
}
{ print }
