source flow/load.tcl
read_libraries
read_db $flow_dir/$::env(ROUTED_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYOUT AND NETLIST
# Written ahead of extraction, which drops the router's patches
if {$corner eq "SS"} {
    write_def $flow_dir/final.def
    write_verilog $flow_dir/final.v
}

# BUMPS
# The bump array of the settings, VDD and VSS in alternate rows. Each bump feeds every M9 strap of its
# own supply under its pad, at three points 6 um apart, since one point for a whole pad reads too much drop.
if {$corner eq "SS"} {
    set die [$block getDieArea]
    set reach [expr {round(($bump_pad / 2 - 1.0) * $dbu)}]
    set sources [open $flow_dir/power_sources.toml w]
    foreach net_name {VDD VSS} first_row {0 1} {
        set straps {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
                lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
            }
        }
        set points {}
        set bumps 0
        for {set column 0} {$column < $bump_columns} {incr column} {
            set x [expr {[$die xMin] + ([$die dx] * (2 * $column + 1)) / (2 * $bump_columns)}]
            for {set row $first_row} {$row < $bump_rows} {incr row 2} {
                set y [expr {[$die yMin] + ([$die dy] * (2 * $row + 1)) / (2 * $bump_rows)}]
                set fed 0
                foreach strap $straps {
                    lassign $strap strap_x y_min y_max
                    if {abs($strap_x - $x) > $reach} continue
                    foreach offset {-6.0 0.0 6.0} {
                        set point_y [expr {$y + round($offset * $dbu)}]
                        if {$point_y < $y_min || $point_y > $y_max} continue
                        lappend points [format {["M9", %.3f, %.3f]} [expr {$strap_x / double($dbu)}] [expr {$point_y / double($dbu)}]]
                        incr fed
                    }
                }
                if {!$fed} {
                    error [format "no %s strap under the bump at %.1f %.1f um" $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                }
                incr bumps
            }
        }
        puts $sources "sources.$net_name = \[[join $points {, }]\]"
        puts "bumps: $net_name on $bumps bumps, [llength $points] points"
    }
    close $sources
}

# PARASITICS
# One set of extraction rules serves every corner; the file of each corner is still written, so that
# each timing session reads its own. The slack below holds the enable, as sign-off does.
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final_$corner.spef
read_spef $flow_dir/final_$corner.spef
report_worst_slack -max
report_worst_slack -min
