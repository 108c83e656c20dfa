# Power of the revision A layout in the capture window of the workload: from
# the edge that accepts the wake to the edge that writes the last snapshot
# word (edges 1,306 to 197,894 of clk).
# Analysis configuration of the power plan (Specification, Power plan); it
# is run with --only bench,placement,frozen,power,goals, since the locked
# goals need the figures of the first three.
include = ["signoff/revision_a.toml"]
name = "power_capture"

[power]
from_ns = 11100
to_ns = 1677700

# release 1.3's figure for the same window and revision (run r13.1)
[[goal]]
figure = "power_mw"
max = 13.962
