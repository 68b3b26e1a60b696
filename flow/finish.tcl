source flow/load.tcl
set out $flow_dir/abstract
file mkdir $out

# One corner in this session, so that its timing view keeps its own clock-to-output
read_libraries
read_db $flow_dir/10_route.odb

# LAYOUT AND NETLIST
# Written ahead of extraction, which drops the router's patches
if {$corner eq "SS"} {
    write_def $flow_dir/final.def
    write_verilog $flow_dir/final.v
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# TIMING VIEW
# The SDC has no driving cells, which would count into every arc. The enable stays free so that the
# scan ports keep their arcs for the top's shift mode.
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $flow_dir/views.sdc
source $rc_script
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final_$corner.spef
read_spef $flow_dir/final_$corner.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
