set platform $::env(PLATFORM_DIR)
source flow/settings/asap7.tcl

# DESIGN
# Ports and cells are all that the constraints need, so one corner serves
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $::env(LANE_VIEWS)/vls_lane_SS.lib
read_verilog $::env(NETLIST)
link_design vls_top

# CONSTRAINTS
# Written back as the timer holds them, so that two files can be compared line by line
if {[info exists ::env(MODE)]} {
    set vls_top_mode $::env(MODE)
}
read_sdc $::env(SDC)
write_sdc -digits 3 $::env(OUT)
