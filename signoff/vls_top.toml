include = "signoff/vls_top.limits.toml"
design = "designs/vls_top.json"

# The lane views come from the routed lane; the early check of the placed top takes the placed lane's views
[vars]
lane_views = "build/backend-lane/abstract"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vls_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vls_top.shift.sdc"]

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

[[macro]]
name = "vls_lane"
lef = "$lane_views/vls_lane.lef"
gds = "build/backend-lane/final.gds"
lib = { slow = "$lane_views/vls_lane_SS.lib", typical = "$lane_views/vls_lane_TT.lib", fast = "$lane_views/vls_lane_FF.lib" }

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

[files]
synth = "build/flow-top/1_synth.v"
def = "build/flow-top/final.def"
gds = "build/flow-top/final.gds"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["instr_data[34]", "instr_data[35]", "instr_data[42]", "instr_data[43]", "instr_data[57]", "instr_data[58]", "instr_data[59]", "instr_data[60]", "instr_data[61]", "instr_data[62]", "instr_data[63]"]
reason = "reserved packet bits (35:34, 63:57), and vta and vma (43:42), which the unit ignores because it always leaves tail and inactive elements undisturbed"
