# The 1 GHz speed grade: the same layout as the 850 MHz grade, on the same outline and pins,
# at a 1,000 ps core clock
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 1.2 mW at full read rate at 850 MHz, scaled to 1 GHz
macro_mw.fakeram7_256x32 = 1.42

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# The lane's outline at RTL freeze, from 54% utilization: 58.32 x 157.68 um
[[goal]]
figure = "die_area_um2"
max = 9200
