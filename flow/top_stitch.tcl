source flow/load.tcl
set scan_chains 20
set top_chains 4
set chains_per_lane 4
set band_height 1.08

# Shift paths are timed in this and later stages, so the enable stays free
set ::flow_scan_free 1
load_stage 7_place
source flow/top_corners.tcl
budget_enable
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

proc iterm_center {iterm} {
    lassign [$iterm getAvgXY] - x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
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

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

# HEAD AND TAIL REGISTERS
# Each stands in the row of its pin against the east end of the core; legalization moves it the least
# that it can.
set core [$block getCoreArea]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend heads [find_inst "u_scan_ports.head_q\[$chain\]\$_DFF_P_"]
    lappend tails [find_inst "u_scan_ports.tail_q\[$chain\]\$_DFF_P_"]
}
foreach registers [list $heads $tails] prefix {scan_in scan_out} {
    set chain 0
    foreach inst $registers {
        lassign [port_center "$prefix\[$chain\]"] - pin_y
        set width [[$inst getMaster] getWidth]
        set x [expr {[$core xMax] - $width - 2 * $site_step}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_step * $site_step}]
        set y [expr {[$core yMin] + round(($pin_y * $dbu - [$core yMin]) / $row_step - 0.5) * $row_step}]
        $inst setLocation $x $y

        # Placement left the buffers and the inverter between register and pin near the old place
        set net [expr {$prefix eq "scan_in" ? [[$block findBTerm "$prefix\[$chain\]"] getNet] : [[$inst findITerm QN] getNet]}]
        while {[llength [$net getBTerms]] == 0 || $prefix eq "scan_in"} {
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] != 1} break
            set cell [[lindex $loads 0] getInst]
            if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} break
            $cell setLocation $x $y
            set net [[output_iterm $cell] getNet]
        }
        incr chain
    }
}
detailed_placement
set farthest 0.0
foreach registers [list $heads $tails] prefix {scan_in scan_out} {
    set chain 0
    foreach inst $registers {
        set farthest [expr {max($farthest, [distance [center $inst] [port_center "$prefix\[$chain\]"]])}]
        incr chain
    }
}
puts [format "scan ports: 40 head and tail registers, the farthest %.1f um from its pin" $farthest]

# LANE CHAINS
# Chain c of lane l is chain 4 + 4 l + c at the top
set lane_chains [dict create]
set file [open $::env(LANE_CHAINS)]
foreach line [split [read $file] \n] {
    if {[llength $line] < 4 || [string match {#*} $line] || ![string is integer [lindex $line 1]]} continue
    dict lappend lane_chains [lindex $line 0] [list [lindex $line 2] [lindex $line 3]]
}
close $file
set lanes [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $lane_master ? [$inst getName] : [continue]}
}]]
set lane_length [dict create]
set lane_pin [dict create]
for {set chain $top_chains} {$chain < $scan_chains} {incr chain} {
    set lane [lindex $lanes [expr {($chain - $top_chains) / $chains_per_lane}]]
    set lane_chain [expr {($chain - $top_chains) % $chains_per_lane}]
    dict set lane_length $chain [llength [dict get $lane_chains $lane_chain]]
    dict set lane_pin $chain [iterm_center [[find_inst $lane] findITerm "scan_out\[$lane_chain\]"]]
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
set head_tail [concat $heads $tails]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL" || $inst in $head_tail || ![has_load $inst]} continue
    lappend flops [list {*}[center $inst] $inst]
}
set count [llength $flops]

# SHARES
# The four chains of the top's own flops would outgrow the lanes' chains, so each lane chain takes
# some of the top's flops between the lane's scan output and its tail register, which brings every
# chain near the mean.
set total [expr {$count + 2 * $scan_chains + [tcl::mathop::+ {*}[dict values $lane_length]]}]
set mean [expr {$total / $scan_chains}]
set extras [dict create]
dict for {chain length} $lane_length {
    dict set extras $chain [expr {max(0, $mean - 2 - $length)}]
}
set rest [expr {$count - [tcl::mathop::+ {*}[dict values $extras]]}]
if {$rest < $top_chains} {
    error "only $rest of the top's flops are left for its own chains"
}

# Lane chains take the free flops nearest their lane's scan output, in order of nearness one to the next
set taken [dict create]
set chain_order [dict create]
dict for {chain want} $extras {
    set pin [dict get $lane_pin $chain]
    set near [lsort -real -index 0 [lmap flop $flops {
        if {[dict exists $taken [lindex $flop 2]]} continue
        list [distance $pin $flop] {*}$flop
    }]]
    set chosen [lmap flop [lrange $near 0 [expr {$want - 1}]] { lrange $flop 1 end }]
    set order {}
    set here $pin
    while {[llength $chosen]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach flop $chosen {
            set d [distance $here $flop]
            if {$d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set flop [lindex $chosen $best]
        set chosen [lreplace $chosen $best $best]
        lappend order [lindex $flop 2]
        dict set taken [lindex $flop 2] 1
        set here $flop
    }
    dict set chain_order $chain $order
}

# STRIPS
# The top's own chains take the rest in equal counts west to east, one chain a strip
set free [lsort -real -index 0 [lmap flop $flops { expr {[dict exists $taken [lindex $flop 2]] ? [continue] : $flop} }]]
set first 0
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set size [expr {$rest / $top_chains + ($chain < $rest % $top_chains ? 1 : 0)}]
    set strip [lrange $free $first [expr {$first + $size - 1}]]
    incr first $size

    # Up the east half of the strip in bands that alternate direction, and down the west half
    set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
    set order {}
    foreach half {east west} {
        set members [lmap flop $strip {
            expr {($half eq "east") == ([lindex $flop 0] >= $middle) ? $flop : [continue]}
        }]
        set banded [lmap flop $members { list [expr {int([lindex $flop 1] / $band_height)}] {*}$flop }]
        set ordered {}
        foreach band [lsort -integer -unique [lmap flop $banded { lindex $flop 0 }]] {
            set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
            set band_members [lsort -real $direction -index 1 [lsearch -all -inline -exact -index 0 $banded $band]]
            lappend ordered {*}[lmap flop $band_members { lindex $flop 3 }]
        }
        if {$half eq "west"} { set ordered [lreverse $ordered] }
        lappend order {*}$ordered
    }
    dict set chain_order $chain $order
}

# STITCH
# Each tail register keeps its functional input and takes the end of its chain on SI. The chain starts
# from that functional net, so the head register, and for chains 4 to 19 the lane chain, come ahead of
# the top's flops. SDFH has only QN, so a stretch of odd length gets an inverter ahead of the tail.
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set lengths {}
set report [open $flow_dir/scan_chains.txt w]
puts $report "# chain position instance held"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head [lindex $heads $chain]
    set tail [lindex $tails $chain]
    set previous [[$tail findITerm D] getNet]
    puts $report "$chain 0 [$head getName] true"
    set position 1
    if {$chain >= $top_chains} {
        set lane [lindex $lanes [expr {($chain - $top_chains) / $chains_per_lane}]]
        foreach entry [dict get $lane_chains [expr {($chain - $top_chains) % $chains_per_lane}]] {
            puts $report "$chain $position $lane/[lindex $entry 0] [lindex $entry 1]"
            incr position
        }
    }

    set stretch 0
    foreach inst [dict get $chain_order $chain] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block scan_[$inst getId]_qn]
            $output connect $net
        }
        set previous [$output getNet]
        puts $report "$chain $position [$inst getName] [expr {$stretch % 2 ? "inverted" : "true"}]"
        incr position
        incr stretch
    }
    if {$stretch % 2} {
        set inverter [odb::dbInst_create $block $inverter_master scan_out_invert_$chain]
        $inverter setLocation {*}[$tail getLocation]
        $inverter setPlacementStatus PLACED
        set inverted [odb::dbNet_create $block scan_out_inverted_$chain]
        [input_iterm $inverter] connect $previous
        [output_iterm $inverter] connect $inverted
        set previous $inverted
    }
    set scan_input [$tail findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    puts $report "$chain $position [$tail getName] true"
    incr position
    puts $report "$chain end scan_out\[$chain\] true"
    lappend lengths $position
}
close $report

# BALANCE
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set chain 0
foreach length $lengths {
    set extra [expr {$chain >= $top_chains ? " ([llength [dict get $chain_order $chain]] of the top's)" : ""}]
    puts [format "scan chain %d: %d flops%s (%+.1f%% of the mean)" $chain $length $extra [expr {100.0 * ($length - $mean) / $mean}]]
    if {abs($length - $mean) > 0.1 * $mean} {
        error "scan chain $chain is $length flops long, more than 10% off the mean of $mean"
    }
    incr chain
}

# ENABLE TREE
# Placement buffered the enable while case analysis held it, with no regard to its delay. That tree
# is taken out and rebuilt in three levels over clusters of loads, the lanes' enable pins among them.
set leaf_size 24
set branch_size 16
set loads {}
set tree_cells {}
proc collect_loads {net parity} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match {BUF*} $name] || [string match {INV*} $name]} {
            set flip [expr {[string match {INV*} $name] ? !$parity : $parity}]
            lappend ::tree_cells $inst
            collect_loads [[output_iterm $inst] getNet] $flip
        } else {
            if {$parity} {
                error "scan enable reaches [$inst getName] inverted"
            }
            lappend ::loads $iterm
        }
    }
}

set port_iterms [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_iterms] != 1 || ![string match {BUF*} [[[[lindex $port_iterms 0] getInst] getMaster] getName]]} {
    error "scan_en has no port buffer of its own"
}
set root_net [[output_iterm [[lindex $port_iterms 0] getInst]] getNet]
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

proc drive_cluster {master name points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    [output_iterm $buffer] connect $net
    foreach point $points { [lindex $point 2] connect $net }
    list $x $y [input_iterm $buffer]
}

set points [lmap iterm $loads { list {*}[iterm_center $iterm] $iterm }]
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
