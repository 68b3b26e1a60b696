set platform $::env(PLATFORM_DIR)
set top_dir $::env(TOP_DIR)
set lane_dir $::env(LANE_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
source flow/settings/asap7.tcl

# DESIGN
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $lane_dir/final.v
read_verilog $top_dir/final.v
link_design vls_top
set lanes [lsort [lmap cell [get_cells -filter "ref_name == vls_lane" *] { get_full_name $cell }]]
read_spef $top_dir/final_$corner.spef
foreach lane $lanes {
    read_spef -path $lane $lane_dir/final_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/vls_top.$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# ARRIVALS
# Early and late arrival at every scan flop's clock pin, by level, and at every memory's clock pin
set unclocked_total 0
foreach kind {min max} {
    set arrivals [dict create]
    set unclocked 0
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*" *] {
        set name [get_full_name $flop]
        set arrival [get_property [get_pins $name/CLK] arrival_${kind}_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unclocked
            continue
        }
        set level [expr {[regexp {^(u_lane[0-9]+)/} $name -> lane] ? $lane : "top"}]
        dict lappend arrivals $level $arrival
        dict lappend arrivals all $arrival
    }
    foreach memory [get_cells -hierarchical -filter "ref_name == $sram_master" *] {
        dict lappend arrivals memories [get_property [get_pins [get_full_name $memory]/clk] arrival_${kind}_rise]
    }
    dict for {level values} $arrivals {
        set values [lsort -real $values]
        puts [format "CLOCK %s %s %s %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
            $mode $corner $kind $level [llength $values] [lindex $values 0] [lindex $values end] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
    puts "CLOCK $mode $corner $kind: $unclocked flops without a clock"
    incr unclocked_total $unclocked
}
if {$unclocked_total > 0 || ![dict exists $arrivals all]} {
    exit 1
}
