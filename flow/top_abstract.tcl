source flow/load.tcl
set out $flow_dir/abstract
file mkdir $out

# One corner in this session, so that its timing view keeps its own clock-to-output
read_libraries
read_db $flow_dir/$::env(ROUTED_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEF ABSTRACT
# Every layer up to M7 is closed over the whole die. M8 and M9 carry only the supply straps, so their
# obstructions are taken out again and the straps of both layers become the VDD and VSS pins.
proc supply_pin {net_name use} {
    set rects {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni {M8 M9}} continue
            dict lappend rects $layer [format "        RECT  %.10g %.10g %.10g %.10g ;" \
                {*}[lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] { expr {double($value) / $::dbu} }]]
        }
    }
    if {![dict exists $rects M8] || ![dict exists $rects M9]} {
        error "$net_name has no straps on both M8 and M9"
    }
    set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
    foreach layer {M8 M9} {
        lappend lines "      LAYER $layer ;" {*}[dict get $rects $layer]
    }
    lappend lines "    END" "  END $net_name"
    return $lines
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef.part
    set file [open $out/$design.lef.part]
    set lines [split [read $file] "\n"]
    close $file

    set kept {}
    set supplies 0
    set skip ""
    set section ""
    set layer ""
    set closed {}
    foreach line $lines {
        if {[regexp {^  PIN (VDD|VSS)$} $line -> net_name]} {
            set skip "  END $net_name"
            incr supplies
            lappend kept {*}[supply_pin $net_name [dict get {VDD POWER VSS GROUND} $net_name]]
            continue
        }
        if {$skip ne ""} {
            if {$line eq $skip} { set skip "" }
            continue
        }
        if {$line eq "  OBS"} {
            set section obs
        } elseif {$line eq "  END"} {
            set section ""
            set layer ""
        } elseif {$section eq "obs" && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
            lappend closed $layer
        }
        if {$layer in {M8 M9}} continue
        lappend kept $line
    }
    if {$supplies != 2} {
        error "the abstract has $supplies of the two supply pins"
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $closed} { error "the abstract leaves $layer open" }
    }

    set file [open $out/$design.lef w]
    puts -nonewline $file [join $kept "\n"]
    close $file
    file delete $out/$design.lef.part
}

# TIMING VIEW
# The SDC has no driving cells, which would count into every arc. The enable stays free so that the
# scan ports keep their arcs. The parasitics are those that the finished top wrote for this corner.
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $flow_dir/views.sdc
source $rc_script
set_propagated_clock [all_clocks]
read_spef $flow_dir/final_$corner.spef

# The layout tool's own view settings, which time each input of a gate alone as the sign-off timer does
if {[info exists ::env(VIEW_SETTINGS)] && $::env(VIEW_SETTINGS) ne ""} {
    source $::env(VIEW_SETTINGS)
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
