include = ["signoff/vls_top.limits.toml", "signoff/vls_top.common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vls_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vls_top.shift.sdc"]

