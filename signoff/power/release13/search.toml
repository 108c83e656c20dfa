# Power of release 1.3's revision A layout in the search window of the
# workload: from the last snapshot word to the edge that raises slp_corr_req
# (edges 197,894 to 214,622 of clk).
# Analysis configuration of the power plan (Specification, Power plan); it
# is run with --only power in a checkout of release 1.3 (commit 27cf88a),
# whose configurations it includes.
include = ["signoff/trammel_srch_finger_limit.toml"]
name = "power_13a_search"

[power]
from_ns = 1677700
to_ns = 1819600
