source flow/load.tcl
set out $flow_dir/abstract
file mkdir $out

# One corner in this session, so that each view keeps its own clock-to-output
read_libraries
# The stitched lane, so that the scan ports have arcs for the top's tail registers
read_db $flow_dir/8_stitch.odb

# The enable stays free so that the scan ports keep their arcs for the top's shift mode
set ::flow_scan_free 1
read_sdc_strictly $flow_dir/abstract.sdc
source $rc_script
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
