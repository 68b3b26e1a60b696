set platform $::env(PLATFORM_DIR)
set top_dir $::env(TOP_DIR)
set lane_dir $::env(LANE_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set count $::env(PATHS)
set table $::env(TABLE)
set grade [expr {[info exists ::env(GRADE)] ? "_$::env(GRADE)" : ""}]
source flow/settings/asap7.tcl
set check [dict get {SS setup FF hold} $corner]
set path_delay [dict get {setup max hold min} $check]

# DESIGN
# The lane alone, the top with the lanes as their timing views, or the top's netlist with the lane's under
# each lane instance
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
switch $level {
    lane {
        read_verilog $lane_dir/final.v
        link_design vls_lane
        read_spef $lane_dir/final_$corner.spef
        set sdc constraints/vls_lane$grade.func.sdc
    }
    top {
        read_liberty $lane_dir/abstract/vls_lane_$corner.lib
        read_verilog $top_dir/final.v
        link_design vls_top
        read_spef $top_dir/final_$corner.spef
        set sdc constraints/vls_top$grade.func.sdc
    }
    flat {
        read_verilog $lane_dir/final.v
        read_verilog $top_dir/final.v
        link_design vls_top
        read_spef $top_dir/final_$corner.spef
        foreach lane [get_cells -filter "ref_name == vls_lane" *] {
            read_spef -path [get_full_name $lane] $lane_dir/final_$corner.spef
        }
        set sdc constraints/vls_top$grade.func.sdc
    }
    default {
        error "worst_paths: LEVEL is lane, top or flat, not $level"
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PATHS
# The worst slack is read before the paths are searched, because reading it afterwards frees them.
set worst [sta::worst_slack -$path_delay]

# One path per endpoint, the worst first over all path groups. The paths are copied out before any pin's
# arrival is read, which frees them too.
set paths [lrange [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack] 0 [expr {$count - 1}]]
if {[llength $paths] < $count} {
    puts "worst_paths: $level $check at $corner found [llength $paths] paths of $count"
    exit 1
}
set found {}
foreach path $paths {
    set points [get_property $path points]
    set arcs [lmap point $points {
        set pin [get_property $point pin]
        list [get_property $point arrival] [expr {[get_property $pin direction] eq "output" && ![get_property $pin is_port]}]
    }]
    set clock_pin [lindex [[$path path] pins] [llength $points]]
    lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $arcs [expr {$clock_pin eq "" ? "" : [get_full_name $clock_pin]}]]
}
unset paths

# The launch is the arrival at the register's clock pin, the latest edge there before its output switches,
# or the arrival at an input port. From there on, an arc into an output pin of a cell is a stage and every
# other arc is wire. The launching arc itself (clock to output, or the driving cell of a port) counts as cell
# delay but not as a stage.
set rows {}
foreach path $found {
    lassign $path slack start end arcs clock_pin
    set previous [lindex $arcs 0 0]
    set launch $previous
    if {$clock_pin ne ""} {
        set edges {}
        foreach edge {rise fall} {
            set time [get_property [get_pins $clock_pin] arrival_${path_delay}_$edge]
            if {$time <= $previous} { lappend edges $time }
        }
        if {![llength $edges]} {
            puts "worst_paths: no clock edge at $clock_pin launches $start"
            exit 1
        }
        set launch [tcl::mathfunc::max {*}$edges]
    }
    set cell [expr {$previous - $launch}]
    set wire 0.0
    set depth 0
    for {set index 1} {$index < [llength $arcs]} {incr index} {
        lassign [lindex $arcs $index] arrival output
        set delay [expr {$arrival - $previous}]
        set previous $arrival
        if {$output} {
            set cell [expr {$cell + $delay}]
            incr depth
        } elseif {$index == 1 && $clock_pin eq ""} {
            set cell [expr {$cell + $delay}]
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    lappend rows [format "%4d %9.1f %11.1f %10.1f %6d %7.1f %7.1f  %s  %s" [expr {[llength $rows] + 1}] $slack \
        $previous $launch $depth [expr {100 * $cell / $previous}] [expr {100 * $wire / $previous}] $start $end]
}

# The first row must carry the worst slack that flat timing and the sign-off read
set first_slack [lindex $found 0 0]
if {abs($worst - $first_slack) > 0.05} {
    puts [format "worst_paths: the first path has %.2f ps, the worst slack is %.2f ps" $first_slack $worst]
    exit 1
}

# TABLE
set file [open $table w]
puts $file [format "%s %s at %s, func mode: %d worst paths, worst slack %.1f ps" $level $check $corner $count $worst]
puts $file "Rank  Slack ps  Arrival ps  Launch ps  Depth  Cell %  Wire %  Start point  End point"
puts $file [join $rows \n]
close $file
puts [format "WORST %s %s %s: %.1f ps over %d paths" $level $check $corner $worst $count]
