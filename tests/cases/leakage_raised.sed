# expect: LEAKAGE FAIL: 1.000 mW at
# Every leakage figure of the power results is raised to 1 mW.
s/"leakage_mw": [-0-9.eE+]*/"leakage_mw": 1.0/
