# Power of release 1.3's revision A layout in one phase of the workload: the
# search (the bench's edges 200,895 to 214,622 of clk).
# Analysis configuration of the power plan (Specification, Power plan); it
# judges nothing of its own and is run with --only power.
include = ["signoff/trammel_srch_finger_limit.toml"]
name = "power_13a_search"

[power]
from_ns = 1703100
to_ns = 1819400
