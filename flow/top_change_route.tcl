source flow/load.tcl
source flow/top_corners.tcl
source flow/change.tcl
set ::flow_scan_free 1

# ROUTE OF THE CHANGE
# The change list is applied again inside an incremental global route of the routed top of the release
# before, so that the router sees which nets changed. The wires of every touched net are destroyed and
# routed again; no other wire is taken up, and no cell is placed, sized or moved.
load_top_stage $::env(CHANGE_START)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set top_layer [lindex [split $signal_layers -] 1]

global_route -start_incremental
set touched [change_apply $block $::env(CHANGE_LIST)]
set destroyed 0
foreach net_name $touched {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "change route: wires of $destroyed of [llength $touched] touched nets destroyed"
global_route -end_incremental -congestion_report_file $flow_dir/13_congestion.rpt
set drc_report $flow_dir/13_change_route_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer $top_layer -verbose 1

# REPAIR ROUNDS
# The router can leave a few shorts between a rerouted net and its neighbours. The wires of every net in a
# violation, untouched ones included, are taken up and routed again; the stage fails if any are left.
proc drc_nets {report} {
    set handle [open $report]
    set nets {}
    foreach {-> net_name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        if {$net_name ni $nets} { lappend nets $net_name }
    }
    close $handle
    return $nets
}
for {set round 1} {[llength [set nets [drc_nets $drc_report]]] > 0} {incr round} {
    if {$round > 3} {
        error "change route: violations left on [llength $nets] nets after three repair rounds: $nets"
    }
    puts "change route: repair round $round on [llength $nets] nets: $nets"
    global_route -start_incremental
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net in {NULL ""}} { error "change route: no net $net_name of the violations" }
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -top_routing_layer $top_layer -verbose 1
}
check_antennas -report_file $flow_dir/13_antenna.rpt
check_placement -verbose
save_stage 13_change_route
write_verilog $flow_dir/13_change_route.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/13_change_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/13_change_route.spef
}
reread_top_constraints
report_corners "routed change"
report_check_types -max_slew -max_capacitance -max_fanout -violators
