proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set platform $::env(PLATFORM_DIR)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $platform/lib/NLDM
file mkdir $out
set_thread_count [env_or SYNTH_THREADS 8]

# LIBRARIES
# RVT is read first and sets the units; the memories' views are in ns and come last.
set vts {RVT LVT SLVT}
set libs {}
foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
lappend libs $lib_dir/fakeram7_256x32.lib
foreach lib [env_or SYNTH_MACRO_LIBS {}] {
    lappend libs $lib
}
read_liberty $libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan. The full adder is
# left out because the top's timing views lose its carry-to-sum arc, and it is slow at its one drive.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS AND HIERARCHY
# The rtl check of sign-off pairs registers by name, so none may be dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set keep_min [env_or SYNTH_KEEP_MIN 0]
if {$keep_min > 0} {
    set_keep_hierarchy -all -min_size $keep_min -across
}
# LVT is taken before SLVT: the leakiest twin of a cell counts as 15% larger.
set_layout_estimate -figures [list leak_price [env_or SYNTH_LEAK_PRICE 0.15]]

# DESIGN
set blackboxes [env_or SYNTH_BLACKBOX {}]
set rtl_options [list -top $top]
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort [env_or SYNTH_EFFORT high]
report_results
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_netlist -flat $out/synth.v

# THRESHOLD MIX
set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    set name [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set standard [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, $standard)}]
set summary [format "cells LVT %d RVT %d SLVT %d other %d, SLVT %.1f%%" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other] $slvt_share]
puts $summary
set file [open $out/synth_vt.txt w]
puts $file $summary
close $file
if {$slvt_share > 35.0} {
    error "SLVT takes $slvt_share% of the cells, over the 35% allowed"
}
