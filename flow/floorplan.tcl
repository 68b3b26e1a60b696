source flow/load.tcl
load_netlist $flow_dir/1_synth.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline edges fall on the grid of sites, rows and the M5 tracks of the level above
set grid 0.432
lassign $core_margin margin_bottom margin_top margin_left margin_right
set die_width [snap $die_width $grid]

# The outline arithmetic assumes the memory's size
set sram [[ord::get_db] findMaster $sram_master]
if {abs([$sram getWidth] / double($dbu) - $sram_width) > 0.001
        || abs([$sram getHeight] / double($dbu) - $sram_height) > 0.001} {
    error "$sram_master is not $sram_size um, as flow/settings/outline.tcl assumes"
}

# STANDARD-CELL AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# HEIGHT
if {$design eq "vls_top"} {
    set lane [[ord::get_db] findMaster $lane_master]
    set die_height [expr {[$lane getHeight] / double($dbu) + $strip_height}]
} else {
    # The outline comes from the planned cell area; report the height that this netlist would ask for
    set core_width [expr {$die_width - $margin_left - $margin_right}]
    set fitted_height [expr {($lane_blocked + $cell_area / $target_utilization)
        / ($core_width - $tap_area_per_um / $target_utilization) + $margin_bottom + $margin_top}]
    puts [format "floorplan: %.0f%% utilization asks for a die height of %.2f um, the outline has %.2f um" \
        [expr {100 * $target_utilization}] $fitted_height $die_height]
}
set rows [expr {int(($die_height - $margin_bottom - $margin_top) / $row_height + 0.5)}]
set die_height [expr {$margin_bottom + $rows * $row_height + $margin_top}]
set core_right [expr {$margin_left + [snap_down [expr {$die_width - $margin_left - $margin_right}] $site_width]}]

# FLOORPLAN
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom $core_right [expr {$die_height - $margin_top}]]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: die %.3f x %.3f um, %d rows, standard cells %.1f um2, macros %.1f um2" \
    $die_width $die_height $rows $cell_area $macro_area]
set record [open $flow_dir/2_floorplan.area w]
puts $record [format "cell_area %.3f" $cell_area]
close $record
save_stage 2_floorplan
