include = ["signoff/potto_mfi.limits.toml", "signoff/power_sources.toml", "signoff/potto_mfi_common.toml"]

# DDR5-6000 grade, 1.5 GHz core
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the workload at the grade's clock
[power]
workload = "test=workload"

# release 1.5 against the sign-off record of release 1.4 (run r046), power within 2%
[[goal]]
figure = "power_mw"
max = 198.55

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "wire_length_um"
