set platform $::env(PLATFORM_DIR)
set top_dir $::env(TOP_DIR)
set corner $::env(CORNER)
source flow/settings/asap7.tcl

# DESIGN
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $::env(LANE_VIEWS)/vls_lane_$corner.lib
read_verilog $top_dir/final.v
link_design vls_top

# CONSTRAINTS
# The SDC that the timing view was written from, with the enable free as it was there. The view leaves out
# port delays, external loads and clock uncertainty, so every input starts at 0 with no slew and every
# output drives its own net alone. The loads are set ahead of the parasitics, because a load set later is
# timed wrongly until the SPEF is read again.
set ::flow_scan_free 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
unset_output_delay [all_outputs]
read_spef $top_dir/final_$corner.spef

set period [get_property [get_clocks clk] period]
set out [open $::env(OUT) w]
puts $out "kind,port,edge,value_ps,load_ff"

# CHECKS AT THE INPUTS
# The worst setup and hold of each input edge over every check that it reaches, with the SDC's derates,
# which the view keeps in its checks
set checks 0
foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set worst [dict create]
        foreach path [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1] {
            if {![$path is_check] && ![$path is_gated_clock]} continue
            set slack [get_property $path slack]
            set kind [expr {[$path min_max] eq "max" ? "setup" : "hold"}]
            set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
            if {![dict exists $worst $kind] || $value > [dict get $worst $kind]} {
                dict set worst $kind $value
            }
        }
        dict for {kind value} $worst {
            puts $out [format "%s,%s,%s,%.3f," $kind $name $edge $value]
            incr checks
        }
    }
}

# CLOCK TO OUTPUT
# The view leaves the derates out of its delays, since the chip applies its own to them as to any cell.
# Only paths from registers count, so the inputs lose their delays here.
unset_timing_derate
unset_input_delay $inputs
set_output_delay 0 -clock clk [all_outputs]
set scene [sta::cmd_scene]
set delays 0
foreach edge {rise fall} {
    foreach delay {max min} {
        set kind [expr {$delay eq "max" ? "clock_to_output_late" : "clock_to_output_early"}]
        foreach path [find_timing_paths -${edge}_to [all_outputs] -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1] {
            if {![$path is_output_delay]} continue
            set points [get_property $path points]
            set arrival [get_property [lindex $points end] arrival]
            set driver [get_property [lindex $points end-1] pin]
            set load [expr {[[get_nets -of_objects $driver] capacitance $scene max] * 1e15}]
            puts $out [format "%s,%s,%s,%.3f,%.4f" $kind [get_full_name [$path pin]] $edge $arrival $load]
            incr delays
        }
    }
}
close $out

puts "abstract timing: $checks input checks and $delays output delays at $corner"
if {!$checks || !$delays} {
    puts "abstract timing: no paths found"
    exit 1
}
