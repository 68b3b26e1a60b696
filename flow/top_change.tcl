source flow/load.tcl
source flow/top_corners.tcl
source flow/change.tcl
set ::flow_scan_free 1

# CHANGE
# The routed top of the release before, with the change list applied and nothing routed yet. The netlist
# goes to the equivalence proof, and the list of touched nets to the route stage's check.
load_top_stage $::env(CHANGE_START)
set block [ord::get_db_block]
set touched [change_apply $block $::env(CHANGE_LIST)]
set nets [open $flow_dir/12_change.nets w]
puts $nets [join [lsort $touched] \n]
close $nets
save_stage 12_change
write_verilog $flow_dir/12_change.v
