design = "designs/vls_lane.json"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after placement"

# RELEASE 2.1
# The lane of release 2.2 is release 2.1's lane, whose sources have not changed. Its layout is 2.1's byte for byte,
# and the frozen check refuses a start DEF equal to the final one, so the start is 2.1's netlist; make check-lane-2.1
# holds its GDS, netlists, parasitics and views to 2.1's.
[frozen]
start = "build/release-2.1/build/backend-lane/final.v"
keep = ["ports", "netlist"]
reason = "release 2.2 is a metal-only change of the top: the lane keeps release 2.1's ports and netlist, every cell and connection"

[files]
synth = "build/flow-lane/1_synth.v"
def = "build/backend-lane/final.def"
gds = "build/backend-lane/final.gds"
