source flow/load.tcl
load_stage 4_pins

# NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Each pair of layers on the way up gets vias; the deck wants wider cut spacing above M6 and M8
set cut_pitches [expr {[info exists cut_pitch] ? $cut_pitch : {}}]
set layers [list M1 M2 {*}[lmap {layer width spacing pitch offset} $straps { set layer }]]
foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
    set options {}
    if {[dict exists $cut_pitches $lower-$upper]} {
        lappend options -cut_pitch [dict get $cut_pitches $lower-$upper]
    }
    add_pdn_connect -grid core -layers [list $lower $upper] {*}$options
}

# MEMORIES
# Their supply pins are M4 bars under the M5 straps
lassign $macro_halo halo_x halo_y
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

# LANES
# Their supply pins are the M6 straps, which the M7 straps cross
if {$design eq "vls_top"} {
    define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master
    add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch [dict get $cut_pitches M6-M7]
}

pdngen
save_stage 5_pdn
