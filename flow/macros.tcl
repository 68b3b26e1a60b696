source flow/load.tcl
load_stage 2_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Macros sit flush with the die edges, outside the core margins, which place_macro refuses
proc place_fixed {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus LOCKED
}

# HARDENED LANES
# In a row along the north edge, in the order of their names
set lanes_right $die_left
if {$design eq "vls_top"} {
    set x $die_left
    foreach lane [instances_of $lane_master] {
        set master [$lane getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        place_fixed $lane [snap $x 0.432] [expr {$die_top - $height}] R0
        set lanes_right [expr {[snap $x 0.432] + $width}]
        set x [expr {$lanes_right + $lane_channel}]
    }
}

# MEMORIES
# Each wrapper holds a pair, stacked from the north edge down. Both columns turn their pin edge to the
# logic between them: the west one is mirrored.
set pairs [dict create]
foreach sram [instances_of $sram_master] {
    regexp {^(.*)[./][^./]+$} [$sram getName] -> parent
    dict lappend pairs $parent $sram
}
if {[dict size $pairs] != 2} {
    error "expected two pairs of $sram_master, found [dict size $pairs]: [dict keys $pairs]"
}
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
if {$design eq "vls_top"} {
    set west_x [snap [expr {$lanes_right + $permute_channel}] 0.001]
} else {
    set west_x $die_left
}
set east_x [expr {$die_right - $sram_width}]
# Each memory's y lies on the 48 nm M4 track grid, or its pins miss the tracks. The two memories of a stack stand
# 96 nm apart, because the upper one's lowest pin is too close to the lower one's M4 obstruction when they abut.
set stack_gap 0.096
foreach {side orientation} $macro_columns parent [lsort [dict keys $pairs]] {
    set x [expr {$side eq "west" ? $west_x : $east_x}]
    set y $die_top
    foreach sram [dict get $pairs $parent] {
        set y [snap_down [expr {$y - $sram_height}] 0.048]
        place_fixed $sram $x $y $orientation
        set y [expr {$y - $stack_gap}]
    }
}

# ROWS AND TAPS
# Row pieces too narrow for a tap at each end are dropped, so the channels hold no cells.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
save_stage 3_macros
