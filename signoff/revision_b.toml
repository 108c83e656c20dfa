# The revision B limits come first, so that its DSP budgets bind.
include = ["signoff/trammel_srch_revb.limits.toml", "signoff/trammel_srch.limits.toml", "signoff/block.toml"]
design = "design.json"

[files]
synth = "build/synth/trammel_srch.v"
def = "build/revb/final/trammel_srch.def"
gds = "build/revb/final/trammel_srch.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_revb_dsp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO starts from revision A's routed layout. Ports, logic, the clock tree
# and the outline stay as they are; pins of the sample bus out, port buffers,
# antenna diodes and fill change.
[frozen]
start = "build/final/trammel_srch.def"
keep = ["ports", "logic", "clock_tree", "outline"]

# the scan ends carry no traffic in functional operation, and the constraints
# give them the sample bus budget so that every endpoint stays timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
