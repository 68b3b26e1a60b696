source flow/load.tcl
source flow/corners.tcl
set ::flow_scan_free 1
load_stage_corners 9_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# A route with overflow stops here
global_route -congestion_report_file $flow_dir/10_congestion.rpt
estimate_parasitics -global_routing
report_corners "global route"

global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global route after repair"
save_stage 10_global_route

# Detailed routing starts only where timing is nearly met: within 2% of the period for setup, and
# within 5 ps for hold
set period [get_property [get_clocks clk] period]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < -0.02 * $period || $hold < -5} {
    error "global route: timing is too far off to route in detail"
}

# DETAILED ROUTE
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $flow_dir/10_route_drc.rpt -top_routing_layer $top_layer -verbose 1

# EXTRACTED REPAIR
# The port budgets count from the registers' mean clock arrival, which moves by some picoseconds from
# the estimates to extraction, and hold on the input paths moves with it. The routed lane is extracted,
# the SDC read again over the extracted tree, and the paths that miss the margin are buffered and
# routed once more.
proc read_extracted {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::flow_dir/10_route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/10_route.spef
    }
    reread_constraints
}
read_extracted
report_corners "extracted route"
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc $flow_dir/10_route_drc.rpt -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $flow_dir/10_antenna.rpt

# FILL
# Every row is filled for the deck, in each threshold's own implant. Decap cells are left out, since
# here they would come after routing and could touch its wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
report_design_area
save_stage 10_route

# REPORTS
# Extraction drops the router's patches, so it comes after the database is written
read_extracted
report_corners "extracted route after repair"
