# METAL-ONLY CHANGES
# A change list takes one pin a line: the instance, the pin, the net that the pin leaves, the net that it
# joins, and what the connection serves (an RTL line or a scan link). A dash stands for no net. A net that
# the block does not have is made, and its name must start with eco_. The change only connects and
# disconnects pins: no instance is added, removed, resized or moved.

proc change_read {file} {
    set changes {}
    set handle [open $file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*?)\s*$} $line -> inst pin from to serves]} {
            close $handle
            error "$file:$number: cannot read the change: $line"
        }
        if {$from eq "-" && $to eq "-"} {
            close $handle
            error "$file:$number: the change neither connects nor disconnects $inst/$pin"
        }
        lappend changes [list $number $inst $pin $from $to $serves]
    }
    close $handle
    if {![llength $changes]} {
        error "$file: no change"
    }
    return $changes
}

# The database keeps the brackets of a flattened register's name escaped
proc change_inst {block name} {
    set inst [$block findInst $name]
    if {$inst in {NULL ""}} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc change_net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" || $net eq "" ? "-" : [$net getName]}
}

# Applies a change list to the block and returns the names of the nets whose pins it changed. Every line is
# checked against the block before the first edit, so that a list that does not fit changes nothing.
proc change_apply {block file} {
    set changes [change_read $file]
    set faults {}
    set seen {}
    foreach change $changes {
        lassign $change number inst_name pin from to
        set inst [change_inst $block $inst_name]
        if {$inst eq "NULL" || $inst eq ""} {
            lappend faults "$file:$number: no instance $inst_name"
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            lappend faults "$file:$number: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
            continue
        }
        if {[dict exists $seen $inst_name/$pin]} {
            lappend faults "$file:$number: $inst_name/$pin is changed twice"
        }
        dict set seen $inst_name/$pin 1
        if {[change_net_name $iterm] ne $from} {
            lappend faults "$file:$number: $inst_name/$pin is on [change_net_name $iterm], not on $from"
        }
        if {$to ne "-" && [$block findNet $to] in {NULL ""} && ![string match eco_* $to]} {
            lappend faults "$file:$number: no net $to, and a new net must be named eco_*"
        }
    }
    if {[llength $faults]} {
        error "change: [llength $faults] lines do not fit the block:\n[join $faults \n]"
    }

    # DONT_TOUCH
    # Lifted from each instance and net that the list edits, and set again afterwards on the used
    # spares, on every other instance that had it and on the tie nets
    set held_insts {}
    set held_nets {}
    foreach change $changes {
        lassign $change number inst_name pin from to
        set inst [change_inst $block $inst_name]
        if {[$inst isDoNotTouch] && $inst_name ni $held_insts} {
            lappend held_insts $inst_name
            $inst setDoNotTouch 0
        }
        foreach net_name [list $from $to] {
            if {$net_name eq "-"} continue
            set net [$block findNet $net_name]
            if {$net ni {NULL ""} && [$net isDoNotTouch] && $net_name ni $held_nets} {
                lappend held_nets $net_name
                $net setDoNotTouch 0
            }
        }
    }
    puts "change: dont_touch lifted from [llength $held_insts] instances and [llength $held_nets] nets: [concat $held_insts $held_nets]"

    # CONNECTIONS
    set touched {}
    set made {}
    foreach change $changes {
        lassign $change number inst_name pin from
        if {$from eq "-"} continue
        [[change_inst $block $inst_name] findITerm $pin] disconnect
        if {$from ni $touched} { lappend touched $from }
    }
    foreach change $changes {
        lassign $change number inst_name pin from to serves
        if {$to ne "-"} {
            set net [$block findNet $to]
            if {$net in {NULL ""}} {
                set net [odb::dbNet_create $block $to]
                lappend made $to
            }
            [[change_inst $block $inst_name] findITerm $pin] connect $net
            if {$to ni $touched} { lappend touched $to }
        }
        puts [format "change: %-22s %-4s %-24s -> %-24s %s" $inst_name $pin $from $to $serves]
    }

    foreach inst_name $held_insts {
        [change_inst $block $inst_name] setDoNotTouch 1
    }
    set used {}
    foreach change $changes {
        lassign $change number inst_name
        if {[string match spare_* $inst_name] && $inst_name ni $used} {
            lappend used $inst_name
            [change_inst $block $inst_name] setDoNotTouch 1
        }
    }
    foreach net_name $held_nets {
        [$block findNet $net_name] setDoNotTouch 1
    }
    puts "change: dont_touch set on [llength $used] used spares: $used"
    puts "change: [llength $changes] pins changed, [llength $made] nets made, [llength $touched] nets touched"

    # A net that the change empties goes, with its wires. Every other touched net keeps one driver, and
    # every net but a tie has a load.
    set faults {}
    set kept {}
    foreach net_name $touched {
        set net [$block findNet $net_name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            puts "change: $net_name is left without pins and removed"
            odb::dbNet_destroy $net
            continue
        }
        lappend kept $net_name
        set drivers 0
        set loads 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
        }
        if {$drivers != 1} {
            lappend faults "$net_name has $drivers drivers"
        }
        if {$loads == 0 && ![string match spare_*_low_* $net_name]} {
            lappend faults "$net_name has no load"
        }
    }
    if {[llength $faults]} {
        error "change: [llength $faults] nets are left badly driven: [join $faults {; }]"
    }
    return $kept
}
