source flow/load.tcl
load_stage 5_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each flop becomes its scan twin under the same name. Until the chains are stitched, SI takes the
# flop's own D net, so the function does not depend on the enable.
set enable [[$block findBTerm scan_en] getNet]
set twins {}
foreach {plain scan} $scan_twins {
    foreach vt {R L SL} {
        dict set twins ${plain}_ASAP7_75t_$vt [$db findMaster ${scan}_ASAP7_75t_$vt]
    }
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} continue
    set instance_name [$inst getName]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set module [$inst getModule]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [dict get $twins $name] $instance_name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable
    [$twin findITerm SI] connect [dict get $nets D]
    $twin setOrient $orientation
    $twin setLocation {*}$location
    if {$status ne "NONE"} { $twin setPlacementStatus $status }
    if {$module ne "NULL"} { $module addInst $twin }
    incr swapped
}
global_connect

# Flops that are left without a scan twin
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match {SDF*} [$master getName]] && ![string match {ICG*} [$master getName]] && ![$master isBlock]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
puts "scan swap: $swapped flops swapped, [llength $left] left"
if {[llength $left]} {
    puts "scan swap: not swapped: [lrange $left 0 19]"
}
save_stage 6_scan
