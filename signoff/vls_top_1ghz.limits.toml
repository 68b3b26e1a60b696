# The 1 GHz speed grade: the same layout as the 850 MHz grade, on the same outline and pins,
# at a 1,000 ps core clock, with the chip's port budgets at the same share of the cycle as at 850 MHz
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = ["instr_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.502]

[[timing.port]]
name = ["load_*", "store_*"]
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.502]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_sustained_pct"
min = 90

# The top's outline at RTL freeze, four lanes wide at about 1.6:1: 308.45 x 192.24 um
[[goal]]
figure = "die_area_um2"
max = 59300
