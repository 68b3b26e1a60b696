set platform $::env(PLATFORM_DIR)
set top_dir $::env(TOP_DIR)
set lane_dir $::env(LANE_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set scale [expr {[info exists ::env(PERIOD_SCALE)] ? $::env(PERIOD_SCALE) : 1.0}]
source flow/settings/asap7.tcl
set check [dict get {SS setup FF hold} $corner]
set path_delay [dict get {setup max hold min} $check]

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
# The sign-off SDC of the mode, read over the built tree. A period scale other than 1 reads a copy whose
# clocks are that much faster, to show that the check fails.
# The 1 GHz grade has a functional SDC of its own and shares the shift SDC.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set sdc constraints/vls_top.$mode.sdc
if {$grade ne "" && $mode eq "func"} {
    set sdc constraints/vls_top_$grade.$mode.sdc
}
if {$scale != 1.0} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set sdc $top_dir/flat_${mode}_scaled.sdc
    set file [open $sdc w]
    puts $file [regsub -all -line {(create_clock .*-period )([0-9.]+)} $text "\\1\[expr {\\2 * $scale}\]"]
    close $file
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The timer passes no clock edge through a clock gate whose enable is held at 1, which would leave the
# flops behind the gates untimed in shift mode. The enable is freed there, so the functional paths are
# timed at the shift clock too.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# SLACK
set worst [sta::worst_slack -$path_delay]
set failing 0
set total 0.0
foreach path [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
    set total [expr {$total + [get_property $path slack]}]
}
report_checks -path_delay $path_delay -group_path_count 5 -format end
report_checks -path_delay $path_delay -fields {slew cap fanout}

# ACROSS THE LEVELS
# The worst paths into the lanes and out of them, through the lane ports other than the clock
set inputs {}
set outputs {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        set name [get_property $pin name]
        if {$name eq "clk"} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
}
foreach pins [list $inputs $outputs] way {"into the lanes" "out of the lanes"} {
    puts "worst $check paths $way"
    report_checks -path_delay $path_delay -through $pins -group_path_count 5 -format end
    report_checks -path_delay $path_delay -through $pins
}

# CLOCK TREE
# Arrivals at the clock pins of every flop of both levels and of every memory, late at SS and early at
# FF. A pin that the mode's clock does not reach is counted apart.
set kind [dict get {SS max FF min} $corner]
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
    puts [format "FLAT clock %s %s: %d pins, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        $corner $level [llength $values] [lindex $values 0] [lindex $values end] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {[lindex $values end] - [lindex $values 0]}]]
}
puts "FLAT clock $corner: $unclocked flops without a clock in this mode"
report_clock_skew -$check

# VERDICT
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "FLAT %s%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, period scale %s: %s" \
    $mode [expr {$grade ne "" ? " $grade" : ""}] $corner $check $worst $total $failing $scale $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
