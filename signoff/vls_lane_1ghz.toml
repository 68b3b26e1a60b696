include = ["signoff/vls_lane_1ghz.limits.toml", "signoff/vls_lane.common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vls_lane_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vls_lane.shift.sdc"]

# PORT BUDGETS
# The lane keeps the 296 ps that it has at 850 MHz, so the top's side takes 704 ps.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.704]
output_ns = [0.0, 0.704]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10


# WORKLOAD
# The bench runs the workload at the grade's own clock, so that its activity gives the power at 1 GHz
[power]
workload = "test=workload +period_ns=1.0"
