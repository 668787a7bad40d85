include = ["signoff/potto_mfi_6400.limits.toml", "signoff/power_sources.toml", "signoff/potto_mfi_common.toml"]

# DDR5-6400 grade, 1.6 GHz core
[[mode]]
name = "func"
sdc = ["constraints/func_6400.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the workload at the grade's clock
[power]
workload = "test=workload +period_ns=0.625"

# release 1.5 against the sign-off record of release 1.4 (run r047), power within 2%
[[goal]]
figure = "power_mw"
max = 206.73

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "wire_length_um"
