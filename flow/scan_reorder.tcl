# Scan chains reordered by clock leaf, once the tree stands.
#
# The chains are stitched by location before the tree exists. Neighbours on a chain then often hang on
# different leaves of the tree, and the skew between two leaves eats the hold slack of the short path
# from one flop's QN to the next one's SI: on the first lane tree every shift path with less than
# 10 ps of hold slack joined two leaves, and none within one leaf did. Here the flops of each run of a
# chain are taken leaf by leaf, the leaves in the order in which the stitching visited them, and the
# flops of one leaf in their stitched order. The first and last flop of a run keep their places and
# their connections to ports, lanes and head or tail registers, so every chain keeps its length, its
# ends and the inversion at each position. Buffers that only drove a replaced scan input are removed.

proc scan_reorder_read {chain_file} {
    set handle [open $chain_file]
    set lines [split [read $handle] "\n"]
    close $handle
    set chains [dict create]
    set ends [dict create]
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 4} {
            error "scan reorder: cannot read the chain file line '$line'"
        }
        lassign $line chain position name held
        if {$position eq "end"} {
            dict set ends $chain $line
        } else {
            dict lappend chains $chain [list $position $name $held]
        }
    }
    if {[dict size $chains] == 0} {
        error "scan reorder: no chain in $chain_file"
    }
    list $chains $ends
}

# A flop of this block with a scan input, or NULL for an entry inside a block below
proc scan_reorder_flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} { return NULL }
    return $inst
}

proc scan_reorder_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "scan reorder: [$inst getName] has no clock" }
    $net getName
}

proc scan_reorder_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# The pin to move to a new predecessor: the scan input itself, or, where an inverter that serves only this
# path stands between the predecessor and the scan input (a stretch of odd length ends with one), that
# inverter's input, so that the inversion stays on the path
proc scan_reorder_attach {scan_input} {
    set attach $scan_input
    set net [$scan_input getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$driver eq "NULL" || $loads != 1 || [llength [$net getBTerms]] > 0} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match {INV*} $master] && ![string match {BUF*} $master]} break
        set input [scan_reorder_input $inst]
        if {$input eq "NULL"} break
        if {[string match {INV*} $master]} { set attach $input }
        set net [$input getNet]
    }
    return $attach
}

# Takes out buffers whose output now drives nothing, and then their own input nets where those are left
# without a load
proc scan_reorder_prune {net} {
    set removed 0
    while {$net ne "NULL"} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} { break }
        set inst [$driver getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]]} { break }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

proc scan_reorder_by_leaf {chain_file out_file} {
    lassign [scan_reorder_read $chain_file] chains ends
    set moved 0
    set joins_before 0
    set joins_after 0
    set pruned 0
    set freed {}
    set out [open $out_file w]
    puts $out "# chain position instance held"
    foreach chain [lsort -integer [dict keys $chains]] {
        set entries [dict get $chains $chain]
        set names [lmap entry $entries { lindex $entry 1 }]
        set count [llength $names]
        set index 0
        while {$index < $count} {
            if {[scan_reorder_flop [lindex $names $index]] eq "NULL"} {
                incr index
                continue
            }
            set last $index
            while {$last + 1 < $count && [scan_reorder_flop [lindex $names [expr {$last + 1}]]] ne "NULL"} {
                incr last
            }
            # One run of this block's flops, from index to last
            if {$last - $index >= 3} {
                set leaves [dict create]
                for {set k [expr {$index + 1}]} {$k < $last} {incr k} {
                    set inst [scan_reorder_flop [lindex $names $k]]
                    dict lappend leaves [scan_reorder_leaf $inst] $k
                }
                set groups {}
                dict for {leaf members} $leaves {
                    set mean [expr {double([tcl::mathop::+ {*}$members]) / [llength $members]}]
                    lappend groups [list $mean $members]
                }
                set order [list $index]
                foreach group [lsort -real -index 0 $groups] {
                    lappend order {*}[lindex $group 1]
                }
                lappend order $last
                set run [lmap k $order { lindex $names $k }]

                # The first flop's scan output is the net that fed the second one: its QN, or, at the top,
                # the functional net ahead of a tail register from which the chain starts
                set second [scan_reorder_flop [lindex $names [expr {$index + 1}]]]
                set first_output [[scan_reorder_attach [$second findITerm SI]] getNet]

                for {set k 1} {$k < [llength $run]} {incr k} {
                    set before [scan_reorder_flop [lindex $names [expr {$index + $k - 1}]]]
                    set here [scan_reorder_flop [lindex $names [expr {$index + $k}]]]
                    if {[scan_reorder_leaf $before] ne [scan_reorder_leaf $here]} { incr joins_before }
                    set previous [scan_reorder_flop [lindex $run [expr {$k - 1}]]]
                    set inst [scan_reorder_flop [lindex $run $k]]
                    if {[scan_reorder_leaf $previous] ne [scan_reorder_leaf $inst]} { incr joins_after }
                    set scan_input [scan_reorder_attach [$inst findITerm SI]]
                    set source [expr {$k == 1 ? $first_output : [[$previous findITerm QN] getNet]}]
                    set old [$scan_input getNet]
                    if {$old eq $source} continue
                    $scan_input disconnect
                    $scan_input connect $source
                    if {$old ne "NULL"} { lappend freed [$old getName] }
                    incr moved
                }
                set names [lreplace $names $index $last {*}$run]
            }
            set index [expr {$last + 1}]
        }
        foreach entry $entries name $names {
            puts $out "$chain [lindex $entry 0] $name [lindex $entry 2]"
        }
        if {[dict exists $ends $chain]} { puts $out [dict get $ends $chain] }
    }
    close $out
    foreach name [lsort -unique $freed] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL"} { incr pruned [scan_reorder_prune $net] }
    }
    puts "scan reorder: $moved scan inputs moved, $pruned buffers taken out; leaf changes along the chains\
        $joins_before before and $joins_after after"
}
