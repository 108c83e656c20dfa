# The 157.29 MHz grade of revision A: the same outline, pins and function at
# 128 times the chip rate (Specification, The 157.29 MHz grade). The window
# configurations under signoff/power/ take it too.
include = ["signoff/trammel_srch_fast.limits.toml", "signoff/block.toml"]
design = "design_fast.json"

[files]
synth = "build/fast/synth/trammel_srch.v"
def = "build/fast/final/trammel_srch.def"
gds = "build/fast/final/trammel_srch.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the scan ends carry no traffic in functional operation, and the constraints
# give them the sample bus budget so that every endpoint stays timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.85]
output_ns = [0.0, 2.85]
