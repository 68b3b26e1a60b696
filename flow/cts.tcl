source flow/load.tcl
source flow/corners.tcl
set ::flow_scan_free 1
read_corner_libraries
read_db $flow_dir/8_stitch.odb
build_timing_graph
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um, while the tree runs on M4 to M6 and M5 has 19
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the flops. Their pins are
# taken off the clock now and hung on the register tree once it stands.
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    lappend memory_pins $pin
    $pin disconnect
}

# TREE
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
report_cts

# Each memory gets a copy of the nearest leaf buffer on the ungated tree, fed from that buffer's
# input, so it is clocked with the flops around it.
proc ungated {inst} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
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

# SCAN ORDER
# The chains are taken leaf by leaf now that the tree stands, and the new scan wires get buffers where
# limits ask for them
source flow/scan_reorder.tcl
scan_reorder_by_leaf $flow_dir/scan_chains.txt $flow_dir/scan_chains_final.txt
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# The SDC is read again so that the port budgets count from the tree
reread_constraints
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
