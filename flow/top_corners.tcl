source flow/corners.tcl

# The lane's views join each corner, since the platform's lists do not name them
proc read_top_corner_libraries {} {
    read_corner_libraries
    foreach folder $::env(BLOCK_VIEWS) {
        foreach lib [glob $folder/*_SS.lib] { read_liberty -corner slow $lib }
        foreach lib [glob $folder/*_FF.lib] { read_liberty -corner fast $lib }
    }
}

# Case analysis holds the enable in both modes at sign-off, and its port budget leaves the lanes'
# enable pins no time at speed. The flow times it from the registers' mean clock arrival with nothing
# outside, so that its tree stays short and hold on the shift paths is still repaired.
proc budget_enable {} {
    set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
}

proc reread_top_constraints {} {
    reread_constraints
    budget_enable
}

proc load_top_stage {name} {
    read_top_corner_libraries
    read_db $::flow_dir/$name.odb
    build_timing_graph
    reread_top_constraints
}
