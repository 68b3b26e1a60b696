source flow/load.tcl
load_stage 6_spares
set_routing_layers -signal $signal_layers -clock $clock_layers

# CONSTRAINTS
# Every endpoint and port must be timed before the placement is driven by timing
if {![check_setup -verbose]} {
    error "the constraints leave ports or endpoints untimed"
}

# PORT BUFFERS
# buffer_ports leaves out the inputs that case analysis holds, such as the scan enable, though they
# switch between modes: those get a buffer of their own.
buffer_ports
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set loads [[[$block findBTerm $name] getNet] getITerms]
    if {[llength $loads] == 1} {
        set cell [get_cells [[[lindex $loads 0] getInst] getName]]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} continue
    }
    # Bus brackets in a buffer's name read back from SPEF as a bus bit, which leaves the net unannotated
    set plain [string map {[ _ ] _} $name]
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer \
        -buffer_name input_$plain -net_name ${plain}_buffered
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# LEGALIZATION
# A legal placement lets the taps, halos and the next stages be judged on real sites. check_placement
# also stops at a macro that leaves the die or overlaps another.
detailed_placement
if {[catch {check_placement -verbose} message]} {
    error "illegal placement: $message"
}

# SUPPLY
# check_power_grid follows the shapes only and passes a cell whose supply pin is left open, so every
# pin is checked as well, the buffers of placement included.
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    error "[llength $open] supply pins are not on their supply net: [lrange $open 0 9]"
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format summary
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay max -group_path_count 10 -format summary > $flow_dir/7_place.paths.rpt
save_stage 7_place
write_def $flow_dir/7_place.def
write_verilog $flow_dir/7_place.v
