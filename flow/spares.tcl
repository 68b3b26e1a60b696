source flow/load.tcl
load_stage 6_scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# SPARE ISLANDS
# Fixed islands of unused cells on a grid over the standard-cell area, placed after the taps and before
# global placement so that placement spreads the logic around them. Each island sits in one row: its tie
# cells first, then the gates, then the scan flop. Names start with spare_ so that every later step and
# check can tell them from the logic.

set width 0
foreach {kind name} $spare_island {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    dict set masters $kind $master
    incr width [$master getWidth]
}

# CLOCK
# A spare flop is a leaf of the ungated tree: at the top the clock mux's output, in the lane the clock port
if {[info exists clock_root]} {
    set clock_net NULL
    foreach iterm [[$block findInst $clock_root] getITerms] {
        if {[$iterm isOutputSignal]} { set clock_net [$iterm getNet] }
    }
} else {
    set clock_net [[$block findBTerm clk] getNet]
}
if {$clock_net eq "NULL"} { error "spares: no clock net for the spare flops" }

# KEEP-OUTS
# Macro halos, the channels between lanes, and a band of rows along the lanes' pins: at the lane its
# own ports, at the top the lanes' pins.
lassign $macro_halo halo_x halo_y
set keepouts {}
set lanes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
        [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}] halo]
    if {[$master getName] eq "vls_lane"} { lappend lanes $inst }
}
set lanes [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $lanes]
set die [$block getDieArea]
foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
    lappend keepouts [list [um [[$left getBBox] xMax]] [um [[$left getBBox] yMin]] \
        [um [[$right getBBox] xMin]] [um [$die yMax]] channel]
}
set pin_boxes {}
if {$design eq "vls_lane"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        lappend pin_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
} else {
    foreach lane $lanes {
        foreach iterm [$lane getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            lappend pin_boxes [list [um $x] [um $y] [um $x] [um $y]]
        }
    }
}
foreach box $pin_boxes {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $spare_pin_keepout}] [expr {$y0 - $spare_pin_keepout}] \
        [expr {$x1 + $spare_pin_keepout}] [expr {$y1 + $spare_pin_keepout}] pins]
}

# ROWS
# Each row with the spans that its placed cells (the taps) already take
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] {}]
}
set rows [lsort -integer -index 0 $rows]
set row_index [dict create]
set index 0
foreach row $rows {
    dict lappend row_index [lindex $row 0] $index
    incr index
}
proc take {index x0 x1} {
    lset ::rows $index 5 [concat [lindex $::rows $index 5] [list [list $x0 $x1]]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    foreach {y indices} $row_index {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            foreach index $indices { take $index [$box xMin] [$box xMax] }
        }
    }
}

proc free {index x0 x1} {
    lassign [lindex $::rows $index] y0 y1 row_x0 row_x1
    if {$x0 < $row_x0 || $x1 > $row_x1} { return 0 }
    foreach span [lindex $::rows $index 5] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
    }
    foreach box $::keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < [dbu $kx1] && [dbu $kx0] < $x1 && $y0 < [dbu $ky1] && [dbu $ky0] < $y1} { return 0 }
    }
    return 1
}

# The legal spot nearest a grid point, within a quarter of the pitch
proc find_spot {x y pitch} {
    set site [dbu $::site_width]
    set reach [dbu [expr {$pitch / 4.0}]]
    set best {}
    set best_distance {}
    set index 0
    foreach row $::rows {
        set row_y [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
        set dy [expr {abs($row_y - $y)}]
        if {$dy <= $reach} {
            set row_x0 [lindex $row 2]
            set start [expr {$row_x0 + round(($x - $::width / 2 - $row_x0) / double($site)) * $site}]
            for {set step 0} {$step * $site <= $reach} {incr step} {
                foreach x0 [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    set distance [expr {$dy + abs($x0 + $::width / 2 - $x)}]
                    if {$best_distance ne {} && $distance >= $best_distance} continue
                    if {[free $index $x0 [expr {$x0 + $::width}]]} {
                        set best [list $index $x0]
                        set best_distance $distance
                    }
                }
            }
        }
        incr index
    }
    return $best
}

# GRID
# The regular grid over the core, and a finer one over each dense region, which the regular one leaves out
set core [$block getCoreArea]
proc grid_points {x0 y0 x1 y1 pitch} {
    set points {}
    for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$x0 + $pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
            lappend points [list $x $y $pitch]
        }
    }
    return $points
}
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}
set points {}
foreach point [grid_points [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $spare_pitch] {
    lassign $point x y
    set dense 0
    foreach region $spare_dense {
        if {[inside $x $y $region]} { set dense 1 }
    }
    if {!$dense} { lappend points $point }
}
foreach region $spare_dense {
    lassign $region x0 y0 x1 y1 pitch
    lappend points {*}[grid_points $x0 $y0 [expr {min($x1, [um [$core xMax]])}] [expr {min($y1, [um [$core yMax]])}] $pitch]
}

# PLACEMENT AND CONNECTION
set made 0
set skipped 0
set report [open $flow_dir/spares.txt w]
puts $report "# island x_um y_um pitch_um grid_x_um grid_y_um"
foreach point $points {
    lassign $point px py pitch
    set spot [find_spot [dbu $px] [dbu $py] $pitch]
    if {$spot eq {}} {
        incr skipped
        continue
    }
    lassign $spot index x
    lassign [lindex $rows $index] y0 y1 row_x0 row_x1 orient
    take $index $x [expr {$x + $width}]
    set name [format "spare_%03d" $made]
    puts $report [format "%s %.3f %.3f %g %.3f %.3f" $name [um $x] [um $y0] $pitch $px $py]
    set tie_gates [odb::dbNet_create $block ${name}_low_gates]
    set tie_flop [odb::dbNet_create $block ${name}_low_flop]
    foreach {kind master_name} $spare_island {
        set inst [odb::dbInst_create $block [dict get $masters $kind] ${name}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus FIRM
        incr x [[dict get $masters $kind] getWidth]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {$kind eq "tie_gates" && $pin eq "L"} {
                $iterm connect $tie_gates
            } elseif {$kind eq "tie_flop" && $pin eq "L"} {
                $iterm connect $tie_flop
            } elseif {$kind eq "flop"} {
                switch $pin {
                    CLK { $iterm connect $clock_net }
                    D - SI - SE { $iterm connect $tie_flop }
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_gates
            }
        }
        # The gates and ties keep their size and place; the flop stays free for the tree builder
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    $tie_gates setDoNotTouch 1
    $tie_flop setDoNotTouch 1
    incr made
}
close $report

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set cells [expr {$made * [llength $spare_island] / 2}]
puts [format "spares: %d islands of %d cells (%d cells, %.1f um wide), %d grid points without a legal spot" \
    $made [expr {[llength $spare_island] / 2}] $cells [um $width] $skipped]
if {$made == 0} { error "spares: no island placed" }
save_stage 6_spares
