include = ["signoff/vls_top_1ghz.limits.toml", "signoff/vls_top.common.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vls_top_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vls_top.shift.sdc"]

# LANE
# Each grade takes the lane's sign-off run of the same grade, for its power and its verdict
[[macro]]
name = "vls_lane"
lef = "$lane_views/vls_lane.lef"
gds = "build/backend-lane/final.gds"
lib = { slow = "$lane_views/vls_lane_SS.lib", typical = "$lane_views/vls_lane_TT.lib", fast = "$lane_views/vls_lane_FF.lib" }
report = "build/signoff/vls_lane_1ghz/report.json"

# WORKLOAD
# The bench runs the workload at the grade's own clock, so that its activity gives the power at 1 GHz
[power]
workload = "test=workload +period_ns=1.0"
