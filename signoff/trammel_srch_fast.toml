# The 157.29 MHz grade, with its power target: release 1.4's 12.557 mW
# scaled by 128/96, plus 10% (Specification, The 157.29 MHz grade).
include = ["signoff/grade_fast.toml"]

[[goal]]
figure = "power_mw"
max = 18.4
