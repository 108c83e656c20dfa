include = ["signoff/trammel_srch.limits.toml", "signoff/block.toml"]
design = "design.json"

[files]
synth = "build/synth/trammel_srch.v"
def = "build/final/trammel_srch.def"
gds = "build/final/trammel_srch.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the scan ends carry no traffic in functional operation, and the constraints
# give them the sample bus budget so that every endpoint stays timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
