# Revision B: its layout, modes and checks, and release 1.4's power target,
# 20% below release 1.3's 18.86 mW on the locked workload (Specification,
# Power plan). The window configurations under signoff/power/ take the same
# revision with their own targets.
include = ["signoff/revision_b.toml"]

[[goal]]
figure = "power_mw"
max = 15.0
