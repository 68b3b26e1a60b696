set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
source flow/settings/asap7.tcl
source flow/settings/$design.tcl

set failures 0
proc verdict {ok name detail} {
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

# TARGETS
set targets {
    vls_lane {utilization {0.53 0.60} top_layer M6 supply_layers {M1 M2 M5 M6} supply_pins M6}
    vls_top {aspect 1.6 max_channel 12 top_layer M7 supply_layers {M1 M2 M5 M6 M7 M8 M9} supply_pins M9}
}
set target [dict get $targets $design]

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $sram_lef]] {
    read_lef $lef
}
if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach folder $::env(BLOCK_VIEWS) {
        foreach lef [glob $folder/*.lef] { read_lef $lef }
    }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { expr {$value / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set srams [lmap inst $macros { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]
set lanes [lmap inst $macros { expr {[[$inst getMaster] getName] eq "vls_lane" ? $inst : [continue]} }]

# SPARE ISLANDS
# Islands of spare cells, named spare_NNN_KIND: their contents in one row, fixed, every input tied by the
# island's own tie cells (the flop's clock aside), no output loaded, none in a channel or near a lane's
# pins, and a grid with no gap wider than the pitch over the standard-cell area. After a metal-only change
# (CHANGES, its change list), a spare that the list names is used: its inputs are off the tie on driven
# nets, and its output is loaded. PART=spares checks the islands alone, on a routed DEF as well.
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "all"}]
set used {}
set joined {}
if {[info exists ::env(CHANGES)]} {
    set unread {}
    set pins 0
    if {[catch {open $::env(CHANGES)} handle]} {
        lappend unread $handle
    } else {
        set number 0
        while {[gets $handle line] >= 0} {
            incr number
            if {[regexp {^\s*(#|$)} $line]} continue
            if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S} $line -> inst pin from to]} {
                lappend unread "line $number unread"
                continue
            }
            incr pins
            if {[string match spare_* $inst]} { dict set used $inst 1 }
            dict set joined $inst/$pin $to
        }
        close $handle
    }
    verdict [expr {[llength $unread] == 0 && $pins > 0}] change_list \
        "$pins pins changed, [dict size $used] spares used, in $::env(CHANGES) [lrange $unread 0 3]"
}

set islands [dict create]
foreach inst $cells {
    if {[regexp {^(spare_[0-9]+)_(\w+)$} [$inst getName] -> island kind]} {
        dict set islands $island $kind $inst
    }
}
set spare_cells [expr {[llength $spare_island] / 2 * [dict size $islands]}]
verdict [expr {[dict size $islands] > 0}] spare_islands "[dict size $islands] islands"

set wrong {}
set loose {}
set loaded {}
set centres {}
dict for {island members} $islands {
    # Contents, in row order and abutting, fixed in place
    set x {}
    set y {}
    set kinds [lsort [dict keys $members]]
    set want [lsort [dict keys $spare_island]]
    if {$kinds ne $want} {
        lappend wrong "$island holds [llength $kinds] kinds"
        continue
    }
    foreach {kind master} $spare_island {
        set inst [dict get $members $kind]
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] ne $master} { lappend wrong "$island $kind is [[$inst getMaster] getName]" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "$island $kind is [$inst getPlacementStatus]" }
        if {$x ne {} && ([$box xMin] != $x || [$box yMin] != $y)} { lappend wrong "$island $kind out of row order" }
        set x [$box xMax]
        set y [$box yMin]
    }
    set first [[dict get $members [lindex $spare_island 0]] getBBox]
    lappend centres [list [um [expr {([$first xMin] + $x) / 2.0}]] [um [expr {$y + [$first getDY] / 2.0}]] $island]

    # Ties: the gates' inputs on the gate tie, the flop's D, SI and SE on the flop tie, the clock on a driven net
    foreach {kind master} $spare_island {
        set inst [dict get $members $kind]
        set in_use [dict exists $used [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                set others [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$in_use} {
                    if {$others == 0} { lappend loaded "$island $kind/$pin used, with no load" }
                    continue
                }
                if {$net eq "NULL"} continue
                if {[string match tie_* $kind]} {
                    # A change may tie a pin of the logic low on an island's tie
                    foreach load [$net getITerms] {
                        set load_name [[$load getInst] getName]
                        set key $load_name/[[$load getMTerm] getName]
                        if {[string match ${island}_* $load_name]} continue
                        if {[dict exists $joined $key] && [dict get $joined $key] eq [$net getName]} continue
                        lappend loaded "$island $kind drives $load_name"
                    }
                } elseif {$others > 0} {
                    lappend loaded "$island $kind/$pin drives $others pins"
                }
                continue
            }
            if {$kind eq "flop" && $pin eq "CLK"} {
                if {$net eq "NULL"} { lappend loose "$island flop/CLK open" }
                continue
            }
            set tie [expr {$kind eq "flop" ? "tie_flop" : "tie_gates"}]
            set driver NULL
            set driven 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                foreach port [$net getBTerms] {
                    if {[$port getIoType] in {INPUT INOUT}} { set driven 1 }
                }
            }
            set on_tie [expr {$driver ne "NULL" && [$driver getName] eq "${island}_$tie"}]
            if {$in_use && ($on_tie || ($driver eq "NULL" && !$driven))} {
                lappend loose "$island $kind/$pin used, [expr {$on_tie ? "on its tie" : "undriven"}]"
            } elseif {!$in_use && !$on_tie} {
                lappend loose "$island $kind/$pin"
            }
        }
    }
}
set strays [lmap name [dict keys $used] { expr {[regexp {^(spare_[0-9]+)_(\w+)$} $name -> island kind]
    && [dict exists $islands $island $kind] ? [continue] : "$name in the change list is no spare"} }]
verdict [expr {[dict size $islands] > 0 && [llength $wrong] + [llength $strays] == 0}] spare_contents \
    "$spare_cells cells in islands of [expr {[llength $spare_island] / 2}], [llength $wrong] faults [lrange [concat $strays $wrong] 0 3]"
verdict [expr {[dict size $islands] > 0 && [llength $loose] == 0}] spare_ties \
    "[llength $loose] inputs not on their island's tie, or used and still on it [lrange $loose 0 3]"
verdict [expr {[dict size $islands] > 0 && [llength $loaded] == 0}] spare_outputs \
    "[llength $loaded] outputs loaded, or used and unloaded [lrange $loaded 0 3]"

# Keep-outs: the channels between lanes and a band of spare_pin_keepout around each lane pin
set keepouts {}
if {$design eq "vls_lane"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] "pins of the lane"]
    }
} else {
    set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
    foreach left [lrange $by_x 0 end-1] right [lrange $by_x 1 end] {
        lappend keepouts [list [um [[$left getBBox] xMax]] [um [[$left getBBox] yMin]] [um [[$right getBBox] xMin]] \
            [um [$die yMax]] "channel east of [$left getName]" 0]
    }
    foreach lane $lanes {
        foreach iterm [$lane getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] ok x y
            if {$ok} { lappend keepouts [list [um $x] [um $y] [um $x] [um $y] "pins of [$lane getName]"] }
        }
    }
}
set intruding {}
dict for {island members} $islands {
    set found ""
    foreach inst [dict values $members] {
        set box [$inst getBBox]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1 what margin
            if {$margin eq ""} { set margin $spare_pin_keepout }
            if {[um [$box xMax]] > $x0 - $margin && [um [$box xMin]] < $x1 + $margin
                    && [um [$box yMax]] > $y0 - $margin && [um [$box yMin]] < $y1 + $margin} {
                set found "$island in the $what"
                break
            }
        }
        if {$found ne ""} break
    }
    if {$found ne ""} { lappend intruding $found }
}
verdict [expr {[llength $intruding] == 0}] spare_keepouts "[llength $intruding] islands in a keep-out [lrange $intruding 0 3]"

# Pitch: every 2 um along every tenth row, the nearest island centre lies within the pitch in x and in y
# (within the finer pitch over a dense region)
set worst 0.0
set worst_at {}
set row_count 0
foreach row [$block getRows] {
    if {[incr row_count] % 10} continue
    set box [$row getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    for {set x [expr {[um [$box xMin]] + 1.0}]} {$x < [um [$box xMax]]} {set x [expr {$x + 2.0}]} {
        set pitch $spare_pitch
        foreach region $spare_dense {
            lassign $region rx0 ry0 rx1 ry1 dense
            if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} { set pitch $dense }
        }
        set nearest 1e9
        foreach centre $centres {
            set distance [expr {max(abs([lindex $centre 0] - $x), abs([lindex $centre 1] - $y))}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest / $pitch > $worst} {
            set worst [expr {$nearest / $pitch}]
            set worst_at [format "%.1f um from (%.1f, %.1f) at a %g um pitch" $nearest $x $y $pitch]
        }
    }
}
verdict [expr {[llength $centres] > 0 && $worst <= 1.0}] spare_pitch \
    [format "nearest island at most %.2f pitches away, the farthest %s" $worst $worst_at]

if {$part eq "spares"} {
    puts [expr {$failures ? "CHECK SPARES FAIL: $failures failed" : "CHECK SPARES PASS"}]
    exit [expr {$failures ? 1 : 0}]
}

# OUTLINE
# The die must be the one that flow/settings/outline.tcl derives, so that a stale layout shows
if {$design eq "vls_lane"} {
    set want [list $lane_width $lane_height]
} else {
    set want [list [expr {round($top_width / 0.432) * 0.432}] $top_height]
}
verdict [expr {[near $die_width [lindex $want 0] 0.01] && [near $die_height [lindex $want 1] 0.01]}] outline \
    [format "%.3f x %.3f um, derived %.3f x %.3f um" $die_width $die_height {*}$want]

# UTILIZATION
# The outline rests on the synthesized cells and the taps, without fill and decap, over the core less
# the macros and their halos. Placement then adds the scan flops' extra area and repair buffers.
lassign $macro_halo halo_x halo_y
set placed_area 0.0
set tap_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    }
}
set halos {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([um [$box xMin]] - $halo_x, [um [$core xMin]])}]
    set x1 [expr {min([um [$box xMax]] + $halo_x, [um [$core xMax]])}]
    set y0 [expr {max([um [$box yMin]] - $halo_y, [um [$core yMin]])}]
    set y1 [expr {min([um [$box yMax]] + $halo_y, [um [$core yMax]])}]
    if {$x1 > $x0 && $y1 > $y0} {
        lappend halos [list $x0 $y0 $x1 $y1]
    }
}

# Stacked memories share halo area, so the blocked area is the union of the boxes
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
    set area 0.0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}
set blocked [union_area $halos]
set free [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
set record [open $::env(FLOW_DIR)/2_floorplan.area]
regexp {cell_area ([0-9.]+)} [read $record] -> synthesized_area
close $record
set basis [expr {($synthesized_area + $tap_area) / $free}]
set placed [expr {$placed_area / $free}]
# The outline was sized at freeze for 54% at synthesis and is kept since for the chip. The 1 GHz synthesis fills
# it further, up to the 60% that the plan allows.
if {[dict exists $target utilization]} {
    lassign [dict get $target utilization] least most
    verdict [expr {$basis >= $least && $basis <= $most}] utilization \
        [format "%.1f%% at synthesis without spare cells (plan %.0f to %.0f%%), %.1f%% placed with them, of %.0f um2" [expr {100 * $basis}] \
            [expr {100 * $least}] [expr {100 * $most}] [expr {100 * $placed}] $free]
}
verdict [expr {$placed > 0 && $placed < 0.75}] placed_density [format "%.1f%% placed with spare cells, under 75%%" [expr {100 * $placed}]]

# HALOS
# No row and no standard cell within a macro's halo
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x * $dbu + 1}]
    set x1 [expr {[$box xMax] + $halo_x * $dbu - 1}]
    set y0 [expr {[$box yMin] - $halo_y * $dbu + 1}]
    set y1 [expr {[$box yMax] + $halo_y * $dbu - 1}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMax] > $x0 && [$r xMin] < $x1 && [$r yMax] > $y0 && [$r yMin] < $y1} {
            lappend intruders "row [$row getName] near [$inst getName]"
        }
    }
    foreach cell $cells {
        set c [$cell getBBox]
        if {[$c xMax] > $x0 && [$c xMin] < $x1 && [$c yMax] > $y0 && [$c yMin] < $y1} {
            lappend intruders "[$cell getName] near [$inst getName]"
        }
    }
}
verdict [expr {[llength $intruders] == 0}] halos \
    "[llength $intruders] rows or cells within $halo_x x $halo_y um of a macro [lrange $intruders 0 3]"

# MEMORIES
# Stacked pairs in two columns; each column's pin edge faces the logic between them
set master [[ord::get_db] findMaster $sram_master]
verdict [expr {[llength $srams] == 4}] memory_count "[llength $srams] instances of $sram_master"
set centres [lsort -real -unique [lmap sram $srams { expr {round(([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2)} }]]
set middle [expr {([lindex $centres 0] + [lindex $centres end]) / 2.0}]
foreach sram $srams {
    set box [$sram getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2.0 < $middle}]
    set expected [expr {$west ? "MY" : "R0"}]
    set pin_x {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    }
    set pin_x [lsort -real $pin_x]
    set pins_at [expr {[lindex $pin_x end] - [$box xMin] < [$box xMax] - [lindex $pin_x 0] ? "west" : "east"}]
    set facing [expr {$west ? "east" : "west"}]
    set spread [expr {[lindex $pin_x end] - [lindex $pin_x 0]}]
    verdict [expr {[$sram getOrient] eq $expected && $pins_at eq $facing && $spread < 0.1 * $dbu}] \
        "orientation [$sram getName]" \
        "[$sram getOrient] (want $expected), pins on its $pins_at edge (want $facing)"
}
set sram_heights {}
foreach x $centres {
    set column [lmap sram $srams { expr {abs(([[$sram getBBox] xMin] + [[$sram getBBox] xMax]) / 2 - $x) < 2 ? $sram : [continue]} }]
    set boxes [lsort -integer -index 0 [lmap sram $column { list [[$sram getBBox] yMin] [[$sram getBBox] yMax] }]]
    # A stack keeps 96 nm between its memories and may stand up to one 48 nm track below the north edge
    set gap [expr {[llength $boxes] == 2 ? [lindex $boxes 1 0] - [lindex $boxes 0 1] : -1}]
    set top_gap [expr {[$die yMax] - [lindex $boxes end 1]}]
    set stacked [expr {[llength $boxes] == 2 && $gap >= 0.096 * $dbu && $gap <= 0.2 * $dbu && $top_gap < 0.048 * $dbu}]
    verdict $stacked "stack at x [format %.1f [um $x]]" \
        [format "%d memories, %.3f um apart, %.3f um below the north edge" [llength $boxes] [um $gap] [um $top_gap]]
}
if {$design eq "vls_lane"} {
    set left [lindex [lsort -integer [lmap sram $srams { [$sram getBBox] xMin }]] 0]
    set right [lindex [lsort -integer [lmap sram $srams { [$sram getBBox] xMax }]] end]
    verdict [expr {$left == [$die xMin] && $right == [$die xMax]}] columns_flush \
        "memory columns at [um $left] and [um $right] um, die edges at [um [$die xMin]] and [um [$die xMax]] um"
}

# LANES AND STRIP
if {$design eq "vls_top"} {
    set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
    verdict [expr {[llength $lanes] == 4}] lane_count "[llength $lanes] lanes"
    set row_ok 1
    set gaps {}
    foreach lane $lanes next [lrange $lanes 1 end] {
        set box [$lane getBBox]
        if {[$lane getOrient] ne "R0" || [$box yMax] != [$die yMax]} { set row_ok 0 }
        if {$next ne ""} {
            lappend gaps [format %.2f [um [expr {[[$next getBBox] xMin] - [$box xMax]}]]]
        }
    }
    verdict $row_ok lanes_north "R0, flush with the north edge"
    set gaps_ok [expr {[llength $gaps] == 3}]
    foreach gap $gaps {
        if {$gap <= 0 || $gap > [dict get $target max_channel]} { set gaps_ok 0 }
    }
    verdict $gaps_ok lane_channels "channels $gaps um (at most [dict get $target max_channel])"
    set strip [um [expr {[lindex [lsort -integer [lmap lane $lanes { [$lane getBBox] yMin }]] 0] - [$die yMin]}]]
    verdict [near $strip $strip_height 0.01] strip_height [format "%.2f um below the lanes (want %.2f)" $strip $strip_height]
    set in_strip [lmap inst $macros { expr {[um [[$inst getBBox] yMin]] < $strip - 0.001 ? [$inst getName] : [continue]} }]
    verdict [expr {[llength $in_strip] == 0}] strip_free "macros in the strip: $in_strip"
    set lanes_right [[lindex $lanes end] getBBox]
    set east_of [expr {[llength [lmap sram $srams { expr {[[$sram getBBox] xMin] >= [$lanes_right xMax] ? 1 : [continue]} }]] == 4}]
    verdict $east_of permute_east "memories east of lane 3"
    set aim [dict get $target aspect]
    verdict [near [expr {$die_width / $die_height}] $aim 0.05] aspect [format "%.3f:1 (aim %.1f within 0.05)" [expr {$die_width / $die_height}] $aim]
}

# PINS
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        verdict 0 "pin [$bterm getName]" "[llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set side ""
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    dict set ports [$bterm getName] [list $side $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set misplaced {}
dict for {name place} $ports {
    lassign $place side layer x y
    if {$design eq "vls_lane"} {
        set ok [expr {$side eq "south" && $layer in {M5 M3}}]
    } elseif {[regexp {^(clk|scan_clk|rst_n|scan_mode|scan_en|scan_in\[.*|scan_out\[.*)$} $name]} {
        set ok [expr {$side eq "east" && $layer eq "M4"}]
    } else {
        set ok [expr {$side eq "south" && $layer eq "M5"}]
    }
    if {!$ok} { lappend misplaced "$name ($side $layer)" }
}
verdict [expr {[llength $misplaced] == 0 && [dict size $ports] > 0}] pin_sides \
    "[dict size $ports] pins, [llength $misplaced] on a wrong side or layer [lrange $misplaced 0 5]"

# PIN ORDER
# West to east: for each byte its load data and strobe, then its store data and strobe; the handshakes;
# then the instruction and result ports
if {$design eq "vls_top"} {
    set expected {}
    for {set byte 0} {$byte < 32} {incr byte} {
        foreach bus {load store} {
            for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
                lappend expected "${bus}_data\[$bit\]"
            }
            lappend expected "${bus}_strb\[$byte\]"
        }
    }
    lappend expected load_valid load_ready store_valid store_ready
    set south [lmap {name place} $ports { expr {[lindex $place 0] eq "south" ? [list $name [lindex $place 2]] : [continue]} }]
    set order [lmap entry [lsort -integer -index 1 $south] { lindex $entry 0 }]
    set head [lrange $order 0 [expr {[llength $expected] - 1}]]
    set tail [lrange $order [llength $expected] end]
    set tail_ok [expr {[llength $tail] > 0}]
    foreach name $tail {
        if {![regexp {^(instr|result)_} $name]} { set tail_ok 0 }
    }
    set mismatch ""
    foreach want $expected have $head {
        if {$want ne $have} { set mismatch "$have where $want belongs"; break }
    }
    verdict [expr {$mismatch eq "" && $tail_ok}] pin_order \
        "[llength $head] load-store pins in order, [llength $tail] instruction and result pins at the east end $mismatch"
}

# LAYERS
set signal_top [lindex [split $signal_layers -] end]
verdict [expr {$signal_top eq [dict get $target top_layer]}] routing_layers "signals on $signal_layers"
# Rails and straps, leaving out the landing pads of via stacks
set supply_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < $dbu} continue
            dict set supply_layers [[$wire getTechLayer] getName] 1
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set supply_pin_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
set allowed [dict get $target supply_layers]
verdict [expr {[llength $supply_layers] > 0 && [llength [lmap l $supply_layers { expr {$l in $allowed ? [continue] : $l} }]] == 0}] \
    supply_layers "grid on $supply_layers (allowed $allowed)"
verdict [expr {[dict keys $supply_pin_layers] eq [list [dict get $target supply_pins]]}] supply_pins \
    "supply pins on [dict keys $supply_pin_layers] (want [dict get $target supply_pins])"

# SCAN
set plain {}
set scan 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} { lappend plain "[$inst getName] ($name)" }
    if {[string match SDF* $name]} { incr scan }
}
verdict [expr {[llength $plain] == 0 && $scan > 0}] scan_flops "$scan scan flops, [llength $plain] plain [lrange $plain 0 3]"

puts [expr {$failures ? "CHECK FLOORPLAN FAIL: $failures failed" : "CHECK FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
