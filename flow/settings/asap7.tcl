# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram7_256x32
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib

# Liberty of one corner (SS, TT or FF) in all three thresholds, the newest issue of each; the memory
# has one typical view.
proc corner_libs {corner} {
    set dir $::platform/lib/NLDM
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend libs [lindex [lsort [glob $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
        }
    }
    lappend libs $::sram_lib
    return $libs
}

# SITES AND TRACKS
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tracks_script $platform/openRoad/make_tracks.tcl
set rc_script $platform/setRC.tcl

# CELLS
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
set tap_distance 25
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}

# Scan twins by function: same pins plus SE and SI
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# SPARE ISLAND
# In row order, kind and cell: a tie for the gates' inputs and one for the flop's D, SI and SE, LVT gates
# with a stronger drive of the inverter, NAND2 and buffer, and a scan flop like the logic's
set spare_island {
    tie_gates   TIELOx1_ASAP7_75t_L
    tie_flop    TIELOx1_ASAP7_75t_L
    inv1        INVx1_ASAP7_75t_L
    inv3        INVx3_ASAP7_75t_L
    nand2       NAND2x1_ASAP7_75t_L
    nand2x2     NAND2x2_ASAP7_75t_L
    nor2        NOR2x1_ASAP7_75t_L
    aoi21       AOI21x1_ASAP7_75t_L
    oai21       OAI21x1_ASAP7_75t_L
    aoi22       AOI22x1_ASAP7_75t_L
    xor2        XOR2x2_ASAP7_75t_L
    buf6        BUFx6f_ASAP7_75t_L
    flop        SDFHx1_ASAP7_75t_R
}
