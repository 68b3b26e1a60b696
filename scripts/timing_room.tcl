# Timing room for metal-only changes, at SS.
# UNITS: worst setup slack of the flat block (both final netlists with their parasitics) by the unit whose
# registers end the paths, for one grade.
# SPARES: the delay of each spare gate driving 30 um of wire and one input, against its RVT twin beside its load.
set platform $::env(PLATFORM_DIR)
set part $::env(PART)
set corner SS
source flow/settings/asap7.tcl
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

if {$part eq "units" || $part eq "nets"} {
    set top_dir $::env(TOP_DIR)
    set lane_dir $::env(LANE_DIR)
    set grade $::env(GRADE)
    read_verilog $lane_dir/final.v
    read_verilog $top_dir/final.v
    link_design vls_top
    set lanes [lsort [lmap cell [get_cells -filter "ref_name == vls_lane" *] { get_full_name $cell }]]
    read_spef $top_dir/final_$corner.spef
    foreach lane $lanes {
        read_spef -path $lane $lane_dir/final_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc [expr {$grade eq "850" ? "constraints/vls_top.func.sdc" : "constraints/vls_top_1ghz.func.sdc"}]
    set_propagated_clock [all_clocks]

    # NETS
    # Each net that a metal-only change reads or cuts, by name in NETS_FILE (a word, the net, a note): the worst
    # setup slack through its driver, the driver's latest arrival and the loads' worst slack. Pin slacks are read
    # rather than paths searched through the net, which takes the flat timer far longer.
    if {$part eq "nets"} {
        set file [open $::env(NETS_FILE)]
        set lines [split [read $file] "\n"]
        close $file
        foreach line $lines {
            if {[regexp {^\s*(#|$)} $line]} continue
            lassign $line label net_name
            set net [get_nets -quiet $net_name]
            if {$net eq ""} {
                error "timing room: no net $net_name in the top"
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $driver] != 1 || [llength $loads] == 0} {
                error "timing room: $net_name has [llength $driver] drivers and [llength $loads] loads"
            }
            set slack [get_property $driver slack_max]
            set arrival [expr {max([get_property $driver arrival_max_rise], [get_property $driver arrival_max_fall])}]
            if {![string is double -strict $slack] || ![string is double -strict $arrival]} {
                error "timing room: $net_name is not timed ($slack, $arrival)"
            }
            set load_slack {}
            foreach load $loads {
                lappend load_slack [get_property $load slack_max]
            }
            puts [format "NET %s %s %.1f %.1f %s %d %.1f" $label $net_name $slack $arrival \
                [get_full_name $driver] [llength $loads] [tcl::mathfunc::min {*}$load_slack]]
        }
        exit
    }

    # Units by the names that their registers keep: the top's own, and the lanes' across all four lanes
    set units {
        top u_dispatch.u_queue u_dispatch.u_queue.*
        top u_dispatch.u_config u_dispatch.u_config.*
        top u_dispatch.g_lane u_dispatch.g_lane*
        top u_dispatch.g_record u_dispatch.g_record*
        top "u_dispatch (other)" u_dispatch.*
        top u_store_shuffle u_store_shuffle.*
        top u_load_shuffle u_load_shuffle.*
        top u_permute u_permute.*
        top u_reduce u_reduce.*
        top u_scan_ports u_scan_ports.*
        lane u_queue u_lane*/u_queue.*
        lane u_collector u_lane*/u_collector.*
        lane u_execute u_lane*/u_execute.*
        lane u_load_buffer u_lane*/u_load_buffer.*
        lane u_perm_buffer u_lane*/u_perm_buffer.*
        lane u_outputs u_lane*/u_outputs.*
        lane u_writeback u_lane*/u_writeback.*
    }
    set seen {}
    foreach {level unit pattern} $units {
        set pins {}
        foreach pin [get_pins -quiet $pattern/D] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lappend pins $pin
        }
        if {[llength $pins] == 0} {
            error "timing room: no register of $unit ($pattern)"
        }
        set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
        if {[llength $paths] == 0} {
            error "timing room: no path ends in $unit"
        }
        set path [lindex $paths 0]
        puts [format "UNIT %s %s %d %.1f %s" $level [string map {" " _} $unit] [llength $pins] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
} elseif {$part eq "spares"} {
    # A probe netlist: each cell under test alone, its tested input a port with a 30 ps slew and the other inputs
    # held so that the tested pin switches the output, its output a port loaded with the wire's capacitance and one
    # RVT inverter input; its arrival is the period less the slack against a zero output delay. The wire's Elmore
    # delay is added from the platform's signal RC. Each spare (LVT, 30 um of wire) is set against the same cell in
    # RVT beside its load (2 um), as the logic around a fix mostly is.
    set wire_um 30.0
    set near_um 2.0
    set r_per_um 0.0323151 ;# kOhm/um, the platform's signal wire
    set c_per_um 0.173323  ;# fF/um
    set cells {
        INVx1 A {}
        INVx3 A {}
        NAND2x1 A {B 1}
        NAND2x2 A {B 1}
        NOR2x1 A {B 0}
        AOI21x1 A1 {A2 1 B 0}
        OAI21x1 A1 {A2 0 B 1}
        AOI22x1 A1 {A2 1 B1 0 B2 0}
        XOR2x2 A {B 0}
        BUFx6f A {}
    }
    set ports {}
    set body ""
    set index 0
    foreach {cell pin sides} $cells {
        foreach flavour {L R} {
            set tag ${flavour}$index
            lappend ports a_$tag y_$tag
            append body "  input a_$tag;\n  output y_$tag;\n"
            set ties ""
            foreach {side value} $sides { append ties ", .$side\(1'b$value)" }
            append body "  ${cell}_ASAP7_75t_$flavour dut_$tag (.$pin\(a_$tag)$ties, .Y(y_$tag));\n"
        }
        incr index
    }
    set netlist $::env(WORK)/spare_probe.v
    set file [open $netlist w]
    puts -nonewline $file "module spare_probe ([join $ports {, }]);\n${body}endmodule\n"
    close $file
    read_verilog $netlist
    link_design spare_probe
    create_clock -name virtual -period 1000
    set_input_delay 0 -clock virtual [all_inputs]
    set_output_delay 0 -clock virtual [all_outputs]
    set_input_transition 30 [all_inputs]
    set load_cap [get_property [lindex [get_lib_pins */INVx1_ASAP7_75t_R/A] 0] capacitance]
    set index 0
    foreach {cell pin sides} $cells {
        set row {}
        foreach flavour {L R} length [list $wire_um $near_um] {
            set tag ${flavour}$index
            set wire_c [expr {$length * $c_per_um}]
            set_load [expr {$wire_c + $load_cap}] [get_ports y_$tag]
            set elmore [expr {$length * $r_per_um * ($wire_c / 2 + $load_cap)}]
            set path [lindex [find_timing_paths -path_delay max -to [get_ports y_$tag]] 0]
            if {$path eq ""} { error "timing room: no path through dut_$tag" }
            lappend row [expr {1000 - [get_property $path slack] + $elmore}]
        }
        puts [format "SPARE %s %.1f %.1f" $cell {*}$row]
        incr index
    }
} else {
    error "timing room: PART is units, nets or spares"
}
