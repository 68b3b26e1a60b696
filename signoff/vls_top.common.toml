design = "designs/vls_top.json"

# The lane views come from the routed lane; the early check of the placed top takes the placed lane's views
[vars]
lane_views = "build/backend-lane/abstract"

# CORNERS
# Liberty comes from the run-time copy of the platform, which lacks the withdrawn memory
[[corner]]
name = "SS"
role = "slow"
lib = ["build/platform/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*"]

[[corner]]
name = "TT"
role = "typical"
lib = ["build/platform/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*"]

[[corner]]
name = "FF"
role = "fast"
lib = ["build/platform/asap7/lib/NLDM/asap7sc7p5t_*_*VT_FF_nldm_2*.lib*"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
lef = "build/platform/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "build/platform/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["sim/fakeram7_256x32.sv"]

[platform]
lef = [
    "build/platform/asap7/lef/asap7_tech_1x_201209.lef",
    "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
    "build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
    "build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
    "build/platform/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# SCAN
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after placement"

# RELEASE 2.1
# Release 2.2 is a metal-only change of release 2.1's routed top, which make release-2.1 builds from its commit
[frozen]
start = "build/release-2.1/build/backend-top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 2.2 changes only the top's metal and vias: the same cells in the same places as release 2.1, fill included, and the same ports, pin shapes, pin order and outline at both grades"

# The finished top is built in its own folder on the routed lane
[files]
synth = "build/backend-top/1_synth.v"
def = "build/backend-top/final.def"
gds = "build/backend-top/final.gds"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["instr_data[34]", "instr_data[35]", "instr_data[42]", "instr_data[43]", "instr_data[57]", "instr_data[58]", "instr_data[59]", "instr_data[60]", "instr_data[61]", "instr_data[62]", "instr_data[63]"]
reason = "reserved packet bits (35:34, 63:57), and vta and vma (43:42), which the unit ignores because it always leaves tail and inactive elements undisturbed"

# BUMPS
# Seven columns by eight rows, VDD and VSS in alternate rows, written by flow/top_finish.tcl from the bump settings
[power]
sources.VDD = [["M9", 28.416, 6.015], ["M9", 28.416, 12.015], ["M9", 28.416, 18.015], ["M9", 17.616, 6.015], ["M9", 17.616, 12.015], ["M9", 17.616, 18.015], ["M9", 28.416, 54.075], ["M9", 28.416, 60.075], ["M9", 28.416, 66.075], ["M9", 17.616, 54.075], ["M9", 17.616, 60.075], ["M9", 17.616, 66.075], ["M9", 28.416, 102.135], ["M9", 28.416, 108.135], ["M9", 28.416, 114.135], ["M9", 17.616, 102.135], ["M9", 17.616, 108.135], ["M9", 17.616, 114.135], ["M9", 28.416, 150.195], ["M9", 28.416, 156.195], ["M9", 28.416, 162.195], ["M9", 17.616, 150.195], ["M9", 17.616, 156.195], ["M9", 17.616, 162.195], ["M9", 71.616, 6.015], ["M9", 71.616, 12.015], ["M9", 71.616, 18.015], ["M9", 60.816, 6.015], ["M9", 60.816, 12.015], ["M9", 60.816, 18.015], ["M9", 71.616, 54.075], ["M9", 71.616, 60.075], ["M9", 71.616, 66.075], ["M9", 60.816, 54.075], ["M9", 60.816, 60.075], ["M9", 60.816, 66.075], ["M9", 71.616, 102.135], ["M9", 71.616, 108.135], ["M9", 71.616, 114.135], ["M9", 60.816, 102.135], ["M9", 60.816, 108.135], ["M9", 60.816, 114.135], ["M9", 71.616, 150.195], ["M9", 71.616, 156.195], ["M9", 71.616, 162.195], ["M9", 60.816, 150.195], ["M9", 60.816, 156.195], ["M9", 60.816, 162.195], ["M9", 114.816, 6.015], ["M9", 114.816, 12.015], ["M9", 114.816, 18.015], ["M9", 104.016, 6.015], ["M9", 104.016, 12.015], ["M9", 104.016, 18.015], ["M9", 114.816, 54.075], ["M9", 114.816, 60.075], ["M9", 114.816, 66.075], ["M9", 104.016, 54.075], ["M9", 104.016, 60.075], ["M9", 104.016, 66.075], ["M9", 114.816, 102.135], ["M9", 114.816, 108.135], ["M9", 114.816, 114.135], ["M9", 104.016, 102.135], ["M9", 104.016, 108.135], ["M9", 104.016, 114.135], ["M9", 114.816, 150.195], ["M9", 114.816, 156.195], ["M9", 114.816, 162.195], ["M9", 104.016, 150.195], ["M9", 104.016, 156.195], ["M9", 104.016, 162.195], ["M9", 158.016, 6.015], ["M9", 158.016, 12.015], ["M9", 158.016, 18.015], ["M9", 158.016, 54.075], ["M9", 158.016, 60.075], ["M9", 158.016, 66.075], ["M9", 158.016, 102.135], ["M9", 158.016, 108.135], ["M9", 158.016, 114.135], ["M9", 158.016, 150.195], ["M9", 158.016, 156.195], ["M9", 158.016, 162.195], ["M9", 201.216, 6.015], ["M9", 201.216, 12.015], ["M9", 201.216, 18.015], ["M9", 201.216, 54.075], ["M9", 201.216, 60.075], ["M9", 201.216, 66.075], ["M9", 201.216, 102.135], ["M9", 201.216, 108.135], ["M9", 201.216, 114.135], ["M9", 201.216, 150.195], ["M9", 201.216, 156.195], ["M9", 201.216, 162.195], ["M9", 244.416, 6.015], ["M9", 244.416, 12.015], ["M9", 244.416, 18.015], ["M9", 244.416, 54.075], ["M9", 244.416, 60.075], ["M9", 244.416, 66.075], ["M9", 244.416, 102.135], ["M9", 244.416, 108.135], ["M9", 244.416, 114.135], ["M9", 244.416, 150.195], ["M9", 244.416, 156.195], ["M9", 244.416, 162.195], ["M9", 287.616, 6.015], ["M9", 287.616, 12.015], ["M9", 287.616, 18.015], ["M9", 287.616, 54.075], ["M9", 287.616, 60.075], ["M9", 287.616, 66.075], ["M9", 287.616, 102.135], ["M9", 287.616, 108.135], ["M9", 287.616, 114.135], ["M9", 287.616, 150.195], ["M9", 287.616, 156.195], ["M9", 287.616, 162.195]]
sources.VSS = [["M9", 25.816, 30.045], ["M9", 25.816, 36.045], ["M9", 25.816, 42.045], ["M9", 25.816, 78.105], ["M9", 25.816, 84.105], ["M9", 25.816, 90.105], ["M9", 25.816, 126.165], ["M9", 25.816, 132.165], ["M9", 25.816, 138.165], ["M9", 25.816, 174.225], ["M9", 25.816, 180.225], ["M9", 25.816, 186.225], ["M9", 69.016, 30.045], ["M9", 69.016, 36.045], ["M9", 69.016, 42.045], ["M9", 69.016, 78.105], ["M9", 69.016, 84.105], ["M9", 69.016, 90.105], ["M9", 69.016, 126.165], ["M9", 69.016, 132.165], ["M9", 69.016, 138.165], ["M9", 69.016, 174.225], ["M9", 69.016, 180.225], ["M9", 69.016, 186.225], ["M9", 112.216, 30.045], ["M9", 112.216, 36.045], ["M9", 112.216, 42.045], ["M9", 112.216, 78.105], ["M9", 112.216, 84.105], ["M9", 112.216, 90.105], ["M9", 112.216, 126.165], ["M9", 112.216, 132.165], ["M9", 112.216, 138.165], ["M9", 112.216, 174.225], ["M9", 112.216, 180.225], ["M9", 112.216, 186.225], ["M9", 155.416, 30.045], ["M9", 155.416, 36.045], ["M9", 155.416, 42.045], ["M9", 155.416, 78.105], ["M9", 155.416, 84.105], ["M9", 155.416, 90.105], ["M9", 155.416, 126.165], ["M9", 155.416, 132.165], ["M9", 155.416, 138.165], ["M9", 155.416, 174.225], ["M9", 155.416, 180.225], ["M9", 155.416, 186.225], ["M9", 198.616, 30.045], ["M9", 198.616, 36.045], ["M9", 198.616, 42.045], ["M9", 198.616, 78.105], ["M9", 198.616, 84.105], ["M9", 198.616, 90.105], ["M9", 198.616, 126.165], ["M9", 198.616, 132.165], ["M9", 198.616, 138.165], ["M9", 198.616, 174.225], ["M9", 198.616, 180.225], ["M9", 198.616, 186.225], ["M9", 241.816, 30.045], ["M9", 241.816, 36.045], ["M9", 241.816, 42.045], ["M9", 241.816, 78.105], ["M9", 241.816, 84.105], ["M9", 241.816, 90.105], ["M9", 241.816, 126.165], ["M9", 241.816, 132.165], ["M9", 241.816, 138.165], ["M9", 241.816, 174.225], ["M9", 241.816, 180.225], ["M9", 241.816, 186.225], ["M9", 285.016, 30.045], ["M9", 285.016, 36.045], ["M9", 285.016, 42.045], ["M9", 285.016, 78.105], ["M9", 285.016, 84.105], ["M9", 285.016, 90.105], ["M9", 285.016, 126.165], ["M9", 285.016, 132.165], ["M9", 285.016, 138.165], ["M9", 285.016, 174.225], ["M9", 285.016, 180.225], ["M9", 285.016, 186.225]]
