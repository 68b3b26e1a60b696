include = ["signoff/vls_top_1ghz.limits.toml", "signoff/vls_top.common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vls_top_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vls_top.shift.sdc"]

