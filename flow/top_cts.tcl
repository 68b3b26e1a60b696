source flow/load.tcl
source flow/top_corners.tcl
set ::flow_scan_free 1
read_top_corner_libraries
read_db $flow_dir/8_stitch.odb
build_timing_graph
read_constraints
budget_enable
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um, while the tree runs on M4 to M7 and M5 has 19
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every port keeps the buffer between it and the logic. Setup repair otherwise rebuilds one into the logic
# behind it (store_ready into a NAND2 in run 017), which the sign-off's electrical check fails.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set cell [get_cells [[$iterm getInst] getName]]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            set_dont_touch $cell
        }
    }
}

# CLOCK MUX
# Case analysis holds scan_mode and its inverse constant in functional mode, so no repair times the inverter's
# output, and setup repair took it down to INVx1, whose 351 ps slew failed the sign-off (run 024). It keeps the
# size that the RTL gives it.
set_dont_touch [get_cells u_clock_mux.u_invert]

# MEMORY CLOCK PINS
# The tree builder would clock the permute memories ahead of the flops around them, so their pins are
# taken off the clock now and hung on the register tree once it stands.
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    lappend memory_pins $pin
    $pin disconnect
}

# TREE
# The lanes' clock pins stay on the tree, which balances each against the clock tree path of the
# lane's timing view.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
report_cts

# Each memory gets a copy of the nearest leaf buffer that the clock mux feeds through buffers alone
proc ungated {inst} {
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[$driver getName] eq $::clock_root} { return 1 }
        return [expr {[string match {BUF*} [[$driver getMaster] getName]] && [ungated $driver]}]
    }
    return 0
}

proc leaf_buffers {} {
    set leaves {}
    foreach inst [$::block getInsts] {
        if {![string match {BUF*} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
                set drives_flops 1
                break
            }
        }
        if {$drives_flops && [ungated $inst]} { lappend leaves $inst }
    }
    return $leaves
}

set leaves [leaf_buffers]
if {![llength $leaves]} {
    error "no leaf buffer of the tree is fed from $clock_root through buffers alone"
}
set index 0
foreach pin $memory_pins {
    lassign [$pin getAvgXY] - pin_x pin_y
    set nearest ""
    foreach leaf $leaves {
        lassign [[$leaf findITerm Y] getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set copy [odb::dbInst_create $block [$nearest getMaster] clk_memory_$index]
    $copy setLocation $pin_x $pin_y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$nearest findITerm A] getNet]
    set memory_net [odb::dbNet_create $block clk_memory_${index}_net]
    $memory_net setSigType CLOCK
    [$copy findITerm Y] connect $memory_net
    $pin connect $memory_net
    puts "memory clock: [[$pin getInst] getName] on a copy of [$nearest getName], [format %.1f [expr {$best / double($dbu)}]] um away"
    incr index
}
detailed_placement

# LANE BALANCE
# Late arrivals at the slow corner: the top's registers against each lane's clock pin. The lane's own
# tree comes on top of the pin's arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $arrival }
}
set arrivals [lsort -real $arrivals]
puts [format "clock arrival: %d register pins of the top, %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
foreach lane [get_cells -filter "ref_name == $lane_master" *] {
    set pin [get_pins [get_full_name $lane]/clk]
    puts [format "clock arrival: %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_clock_latency -include_internal_latency

# SCAN ORDER
# Each run of the top's own flops is taken leaf by leaf now that the tree stands, and the new scan wires
# get buffers where limits ask for them
source flow/scan_reorder.tcl
scan_reorder_by_leaf $flow_dir/scan_chains.txt $flow_dir/scan_chains_final.txt
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# The SDC is read again so that the port budgets count from the tree
reread_top_constraints
estimate_parasitics -placement
report_corners "before repair"
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corners "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 9_cts
