set platform $::env(PLATFORM_DIR)
set top_dir $::env(TOP_DIR)
set lane_views $::env(LANE_VIEWS)
set corner $::env(CORNER)
source flow/settings/asap7.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $sram_lef $lane_views/vls_lane.lef]] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $lane_views/vls_lane_$corner.lib
read_def $top_dir/final.def

# CONSTRAINTS
# The same SDC and parasitics as the timing run of the abstract check, with the scan enable free so that
# the scan ports keep their arcs
set ::flow_scan_free 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $top_dir/final_$corner.spef

# TIMING VIEW
# The writer sets the SDC's derates, port delays and external loads aside while it times the model
write_timing_model -library_name vls_top_$corner -cell_name vls_top $::env(OUT)
