source flow/load.tcl
load_stage 3_macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]]

# ORDER
# The south edge follows the load-store unit west to east: for each byte its load data and strobe, then
# its store data and strobe; then the handshakes, and the instruction and result ports at the east end.
# Clock, reset and test pins go to the east edge.
proc bus_bits {pattern} {
    lsort -dictionary [lsearch -all -inline -glob $::ports $pattern]
}

# Pin centres sit on the 48 nm tracks of M4 and M5, 12 nm from the die's origin
proc on_track {value} {
    expr {[snap [expr {$value - 0.012}] 0.048] + 0.012}
}

proc write_order {file edges} {
    set out [open $file w]
    dict for {edge names} $edges {
        foreach name $names { puts $out "$edge $name" }
    }
    close $out
}

if {$design eq "vls_lane"} {
    # Release 2.0's lane keeps every pin of release 1.1's, so that either grade's top places the same abstract
    proc pin_shape {name layer x0 y0 x1 y1} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$::pin_script names no port $name"
        }
        set bpin [odb::dbBPin_create $bterm]
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $::dbu)} }]
        odb::dbBox_create $bpin [[$::block getTech] findLayer $layer] {*}$box
        $bpin setPlacementStatus PLACED
    }
    source $pin_script
    foreach name $ports {
        if {[[$block findBTerm $name] getFirstPinPlacementStatus] eq "NONE"} {
            error "$pin_script places no pin $name"
        }
    }
    write_order $flow_dir/pin_order.txt [dict create $pin_side $ports]
} else {
    set south {}
    set bytes [expr {[llength [bus_bits {load_data\[*}]] / 8}]
    for {set byte 0} {$byte < $bytes} {incr byte} {
        for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
            lappend south "load_data\[$bit\]"
        }
        lappend south "load_strb\[$byte\]"
        for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
            lappend south "store_data\[$bit\]"
        }
        lappend south "store_strb\[$byte\]"
    }
    set lsu_pins [llength $south]
    lappend south load_valid load_ready store_valid store_ready
    lappend south {*}[bus_bits instr_*] {*}[bus_bits result_*]
    set east {}
    foreach name $ports {
        if {$name ni $south} { lappend east $name }
    }
    set unknown [lsearch -all -inline -not -regexp $east {^(clk|scan_clk|rst_n|scan_mode|scan_en|scan_in\[.*|scan_out\[.*)$}]
    if {[llength $unknown]} {
        error "ports without a place in the pin order: $unknown"
    }
    write_order $flow_dir/pin_order.txt [dict create south $south east $east]

    # PLACES
    # The byte pins sit together at the west end, under lane 0, and the rest spread from there to the east
    # edge. Spread under all four lanes, the load and store paths pulled the top's logic apart and global route
    # missed setup by 130 ps.
    set lanes [lsort -real [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_master} continue
        expr {[[$inst getBBox] xMax] / double($dbu)}
    }]]
    set bytes_right [lindex $lanes 0]
    set left [expr {[$die xMin] / double($dbu) + 1.0}]
    set right [expr {[$die xMax] / double($dbu) - 2.0}]
    set pitch [expr {($bytes_right - $left) / $lsu_pins}]
    set index 0
    foreach name $south {
        if {$index < $lsu_pins} {
            set x [expr {$left + ($index + 0.5) * $pitch}]
        } else {
            set rest [expr {[llength $south] - $lsu_pins}]
            set x [expr {$bytes_right + 1.0 + ($index - $lsu_pins + 0.5) * ($right - $bytes_right - 1.0) / $rest}]
        }
        place_pin -pin_name $name -layer $pin_layer_south -location [list [on_track $x] 0] -force_to_die_boundary
        incr index
    }
    set bottom [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
    set top [expr {$strip_height - 2.0}]
    set east_x [expr {[$die xMax] / double($dbu)}]
    set index 0
    foreach name $east {
        set y [expr {$bottom + ($index + 0.5) * ($top - $bottom) / [llength $east]}]
        place_pin -pin_name $name -layer $pin_layer_east -location [list $east_x [on_track $y]] -force_to_die_boundary
        incr index
    }
}
save_stage 4_pins
