# Power of release 1.3's revision A layout in one phase of the workload: the
# capture of the snapshot (the bench's edges 1,306 to 197,895 of clk).
# Analysis configuration of the power plan (Specification, Power plan); it
# judges nothing of its own and is run with --only power.
include = ["signoff/trammel_srch_finger_limit.toml"]
name = "power_13a_capture"

[power]
from_ns = 11100
to_ns = 1677400
