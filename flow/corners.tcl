# The memory has a typical view only, which serves both corners
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
    foreach lib [corner_libs FF] { read_liberty -corner fast $lib }
}

# The FF release of the RVT XOR and XNOR cells (250407) lacks arcs that the SS release has. Their
# warnings come when the timing graph is built, which is done ahead of the SDC, so that they are not
# taken for the SDC's own.
proc build_timing_graph {} {
    report_worst_slack -max
}

# Port budgets follow the tree once it is built, so the SDC is read again after it
proc reread_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
}

proc load_stage_corners {name} {
    read_corner_libraries
    read_db $::flow_dir/$name.odb
    build_timing_graph
    reread_constraints
}

proc report_corners {stage} {
    foreach corner {slow fast} {
        puts "$stage: worst paths at the $corner corner"
        report_checks -corner $corner -path_delay min_max -group_path_count 1 -format end
    }
    report_tns -max
    report_tns -min
    report_clock_skew -setup
    report_clock_skew -hold
    report_clock_latency
}
