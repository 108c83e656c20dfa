# Power of the 157.29 MHz grade in the search window of the workload,
# from the last snapshot word to the edge that raises slp_corr_req (tools/window_events.sh 6.357).
# Run with --only bench,placement,frozen,power,goals, like the other windows.
include = ["signoff/grade_fast.toml"]
name = "power_fast_search"

[power]
from_ns = 1258200
to_ns = 1364600
