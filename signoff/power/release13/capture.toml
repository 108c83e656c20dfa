# Power of release 1.3's revision A layout in the capture window of the
# workload: from the edge that accepts the wake to the edge that writes the
# last snapshot word (edges 1,306 to 197,894 of clk).
# Analysis configuration of the power plan (Specification, Power plan); it
# is run with --only power in a checkout of release 1.3 (commit 27cf88a),
# whose configurations it includes.
include = ["signoff/trammel_srch_finger_limit.toml"]
name = "power_13a_capture"

[power]
from_ns = 11100
to_ns = 1677700
