# expect: ENABLES FAIL: SE pins left untimed against their own clock; 0 of
# scan_en held at 1 in shift mode, as a case analysis would, so that none
# of its paths is timed.
$a set_case_analysis 1 [get_ports scan_en]
