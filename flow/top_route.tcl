source flow/load.tcl
source flow/top_corners.tcl
set ::flow_scan_free 1
load_top_stage 10_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set top_layer [lindex [split $signal_layers -] 1]

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/11_route_drc.rpt -top_routing_layer $top_layer -verbose 1

# EXTRACTED REPAIR
# The port budgets count from the registers' mean clock arrival, which moves from the estimates to
# extraction, and hold on the paths into the lanes moves with it. The routed top is extracted, the SDC
# read again over the extracted tree, and the paths that miss the margin are mended and routed again.
proc read_extracted {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::flow_dir/11_route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/11_route.spef
    }
    reread_top_constraints
}
read_extracted
report_corners "extracted route"
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_dir/11_route_drc.rpt -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $flow_dir/11_antenna.rpt

# FILL
# Every row is filled for the deck, in each threshold's own implant. Decap cells are left out, since
# here they would come after routing and could touch its wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
report_design_area
save_stage 11_route

# REPORTS
# Extraction drops the router's patches, so it comes after the database is written
read_extracted
report_corners "extracted route after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
