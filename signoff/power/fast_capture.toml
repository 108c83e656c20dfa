# Power of the 157.29 MHz grade in the capture window of the workload,
# from the edge that accepts the wake to the edge that writes the last
# snapshot word (tools/window_events.sh 6.357).
# Run with --only bench,placement,frozen,power,goals, like the other windows.
include = ["signoff/grade_fast.toml"]
name = "power_fast_capture"

[power]
from_ns = 8300
to_ns = 1258200
