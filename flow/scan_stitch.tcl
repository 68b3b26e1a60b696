source flow/load.tcl
set scan_chains 4
set chain_ids {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend chain_ids $chain }
set band_height 1.08

# Shift paths are timed in this and later stages, so the enable stays free
set ::flow_scan_free 1
load_stage 7_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc port_center {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc is_buffer {inst} {
    expr {[string match {BUF*} [[$inst getMaster] getName]]}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# PORTS
# The chain starts behind the input's port buffer and ends at the output's port buffer, whose input is
# still tied low from synthesis.
set heads {}
set tails {}
foreach chain $chain_ids {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [$net getITerms]
    set head_net $net
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        set head_net [[output_iterm $buffer] getNet]

        # A name such as input_scan_in[0]413 reads back from SPEF as a bus bit, which leaves the
        # buffer's nets without parasitics in timing: the brackets go.
        if {[regsub -all {[][]} [$buffer getName] _ plain]} {
            $buffer rename $plain
        }
    }
    lappend heads $head_net

    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
        error "scan_out\[$chain\] has no port buffer to end its chain on"
    }
    lappend tails $driver
}

# Every flop whose output has a load goes on a chain; an unused spare flop drives nothing and stays off
proc has_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} { return 1 }
    }
    return 0
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || ![has_load $inst]} continue
    lappend flops [list {*}[center $inst] $inst]
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "only $count scan flops"
}

# STRIPS
# Equal counts west to east, one chain a strip
set flops [lsort -real -index 0 $flops]
set strips {}
set first 0
foreach strip $chain_ids {
    set size [expr {$count / $scan_chains + ($strip < $count % $scan_chains ? 1 : 0)}]
    lappend strips [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size
}

# Each strip goes to the chain whose pins are nearest, over every assignment
proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [list $item {*}$rest]
        }
    }
    return $result
}

set strip_centers [lmap strip $strips {
    expr {([lindex $strip 0 0] + [lindex $strip end 0]) / 2.0}
}]
set best ""
foreach order [permutations $chain_ids] {
    set cost 0.0
    foreach chain $chain_ids strip $order {
        set strip_x [lindex $strip_centers $strip]
        set cost [expr {$cost + abs([lindex [port_center "scan_in\[$chain\]"] 0] - $strip_x) \
            + abs([lindex [port_center "scan_out\[$chain\]"] 0] - $strip_x)}]
    }
    if {$best eq "" || $cost < $best} {
        set best $cost
        set assignment $order
    }
}

# ORDER
# Up one half of the strip and down the other, in bands that alternate direction. The half nearer
# the scan input goes up first, since both pins lie on the south edge.
proc serpentine {flops upward} {
    set banded [lmap flop $flops {
        list [expr {int([lindex $flop 1] / $::band_height)}] {*}$flop
    }]
    set ordered {}
    foreach band [lsort -integer -unique [lmap flop $banded { lindex $flop 0 }]] {
        set members [lsearch -all -inline -exact -index 0 $banded $band]
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lmap flop [lsort -real $direction -index 1 $members] { lindex $flop 3 }]
    }
    if {!$upward} { set ordered [lreverse $ordered] }
    return $ordered
}

set chain_order {}
foreach chain $chain_ids strip $assignment {
    set members [lindex $strips $strip]
    set middle [lindex $members [expr {[llength $members] / 2}] 0]
    set west [lmap flop $members { if {[lindex $flop 0] < $middle} { set flop } else continue }]
    set east [lmap flop $members { if {[lindex $flop 0] >= $middle} { set flop } else continue }]
    if {[lindex [port_center "scan_in\[$chain\]"] 0] <= $middle} {
        lappend chain_order [concat [serpentine $west 1] [serpentine $east 0]]
    } else {
        lappend chain_order [concat [serpentine $east 1] [serpentine $west 0]]
    }
}

# STITCH
# SDFH has only QN, so each flop holds its predecessor's complement. A chain of odd length gets an
# inverter ahead of the port buffer, so that every chain passes a pattern from pin to pin unchanged.
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set lengths {}
set report [open $flow_dir/scan_chains.txt w]
puts $report "# chain position instance held"
foreach chain $chain_ids order $chain_order head $heads tail $tails {
    set previous $head
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $report "$chain $position [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]"
        incr position
    }

    set tail_input [input_iterm $tail]
    set tie_net [$tail_input getNet]
    $tail_input disconnect
    if {$position % 2} {
        set inverter [odb::dbInst_create $block $inverter_master scan_out_invert_$chain]
        $inverter setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
        $inverter setPlacementStatus PLACED
        set inverted [odb::dbNet_create $block scan_out_inverted_$chain]
        [input_iterm $inverter] connect $previous
        [output_iterm $inverter] connect $inverted
        set previous $inverted
    }
    $tail_input connect $previous
    puts $report "$chain end scan_out\[$chain\] true"
    lappend lengths $position

    # Tie cells left without a load go
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match {TIE*} [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}
close $report

# BALANCE
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
foreach chain $chain_ids length $lengths {
    puts [format "scan chain %d: %d flops (%+.1f%% of the mean)" $chain $length [expr {100.0 * ($length - $mean) / $mean}]]
    if {abs($length - $mean) > 0.1 * $mean} {
        error "scan chain $chain is $length flops long, more than 10% off the mean of $mean"
    }
}

# ENABLE TREE
# Placement buffered the enable while case analysis held it, with no regard to its delay. That tree
# is taken out and rebuilt in three levels over clusters of loads, so that the enable reaches every
# flop and clock gate within the half period that the port budget leaves it.
set leaf_size 24
set branch_size 16
set loads {}
proc collect_loads {net parity} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match {BUF*} $name] || [string match {INV*} $name]} {
            set flip [expr {[string match {INV*} $name] ? !$parity : $parity}]
            set out_net [[output_iterm $inst] getNet]
            lappend ::tree_cells $inst
            collect_loads $out_net $flip
        } else {
            if {$parity} {
                error "scan enable reaches [$inst getName] inverted"
            }
            lappend ::loads $iterm
        }
    }
}

set enable_net [[$block findBTerm scan_en] getNet]
set port_iterms [$enable_net getITerms]
if {[llength $port_iterms] != 1 || ![is_buffer [[lindex $port_iterms 0] getInst]]} {
    error "scan_en has no port buffer of its own"
}
set port_buffer_inst [[lindex $port_iterms 0] getInst]
set root_net [[output_iterm $port_buffer_inst] getNet]
set tree_cells {}
collect_loads $root_net 0
foreach iterm $loads { $iterm disconnect }
foreach inst $tree_cells {
    set out_net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL" && $out_net ne $root_net} { odb::dbNet_destroy $out_net }
}
puts "scan enable: [llength $tree_cells] buffers taken out, [llength $loads] loads"

# Splits a list of {x y item} along its longer side, in proportion to the parts that each side
# will hold, until every part holds at most size items
proc bisect {points size} {
    set count [llength $points]
    if {$count <= $size} { return [list $points] }
    set parts [expr {($count + $size - 1) / $size}]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set split [expr {$count * ($parts / 2) / $parts}]
    concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $size] [bisect [lrange $sorted $split end] $size]
}

proc centroid {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

# Places a buffer of master at the centroid of the given {x y iterm} points and drives them
proc drive_cluster {master name points} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    lassign [centroid $points] x y
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    [output_iterm $buffer] connect $net
    foreach point $points { [lindex $point 2] connect $net }
    list $x $y [input_iterm $buffer]
}

set points [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm
}]
set leaves {}
set index 0
foreach cluster [bisect $points $leaf_size] {
    lappend leaves [drive_cluster BUFx4f_ASAP7_75t_R scan_en_leaf_$index $cluster]
    incr index
}
set branches {}
set index 0
foreach cluster [bisect $leaves $branch_size] {
    lappend branches [drive_cluster BUFx8_ASAP7_75t_R scan_en_branch_$index $cluster]
    incr index
}
lassign [drive_cluster BUFx12f_ASAP7_75t_R scan_en_root $branches] - - root_input
$root_input connect $root_net
puts "scan enable: [llength $leaves] leaf and [llength $branches] branch buffers under one root"

# REPAIR
# The new scan wires and the enable, now free, get buffers where limits ask for them
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 8_stitch
write_verilog $flow_dir/8_stitch.v
