# Power of the revision B layout in the search window of the workload: from
# the last snapshot word to the edge that raises slp_corr_req (edges 197,894
# to 214,622 of clk).
# Analysis configuration of the power plan (Specification, Power plan); it
# is run with --only bench,placement,frozen,power,goals, since the locked
# goals need the figures of the first three.
include = ["signoff/revision_b.toml"]
name = "power_revb_search"

[power]
from_ns = 1677700
to_ns = 1819600

# release 1.3's figure for the same window and revision (run r13.1)
[[goal]]
figure = "power_mw"
max = 83.194
