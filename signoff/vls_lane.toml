include = ["signoff/vls_lane.limits.toml", "signoff/vls_lane.common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vls_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vls_lane.shift.sdc"]

# PORT BUDGETS
# The top registers every boundary signal and so does the lane, so the top's side takes 880 ps.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.880]
output_ns = [0.0, 0.880]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

