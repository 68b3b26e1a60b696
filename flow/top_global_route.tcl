source flow/load.tcl
source flow/top_corners.tcl
set ::flow_scan_free 1
load_top_stage 9_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# A route with overflow stops here
global_route -congestion_report_file $flow_dir/10_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

# Extraction reads slews up to 3% above the global route's estimate, so 10% is kept in hand. The nets held
# constant by case analysis (scan_mode and its inverse at the clock mux) are repaired too, since they reach
# across the strip.
global_route -start_incremental
repair_design -slew_margin 10 -case_ports

# PORT HOLD
# Flat timing refers the port budgets to the mean clock arrival over every clock pin, the lanes' own flops
# included. At FF that mean lay 9 ps (run 017) and 17 ps (run 021) before the mean that the top alone sees, so
# the input paths repaired here came out up to 17 ps short in flat timing. The repair sees the data inputs of
# the instruction and load interfaces 20 ps earlier; the extracted repair of the route stage, on the sign-off
# SDC, does not take their buffers back. These inputs only load registers. The valid and ready inputs are left
# out, because their hold buffers would sit on setup paths that end in the same counters.
set port_hold_extra 20
set inputs [get_ports {instr_data* load_data* load_strb*}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_extra}] $inputs

# Setup and hold are repaired in one call. Repaired apart, the setup repair was taken back whenever it cost
# hold slack (RSZ-9930), and the hold buffers that followed left setup 175 ps short.
repair_timing -setup_margin 5 -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global route after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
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
