# TIMING
# The layout is built to the 1 GHz grade, which is the tighter of the two at every path
set sdc_file constraints/vls_top_1ghz.func.sdc
set ::flow_scan_free 0

# FLOORPLAN
# The lanes stand along the north edge above a strip that holds the pin registers and the
# dispatcher; the die height is the lanes' height plus that strip.
source flow/settings/outline.tcl
set die_width $top_width
set lane_master vls_lane
set core_margin {1.08 0.54 0.216 1.08} ;# bottom top left right: pins south and east, no rail on the die edge
set signal_layers M2-M7
set clock_layers M4-M7

# MACROS
# The permute buffer's two stacked pairs east of lane 3, pins facing the crossbar between them
set macro_columns {west MY east R0}
set row_min_width 10.0

# PINS
set pin_layer_south M5
set pin_layer_east M4

# POWER
set pdn_pin_layer M9
set rail_pitch 0.54
set straps {
    M5 0.12 0.072 2.16 1.5
    M6 0.288 0.096 4.32 1.504
    M7 0.544 0.096 5.4 2.0
    M8 1.6 1.0 10.8 4.0
    M9 1.6 1.0 10.8 4.0
}
set cut_pitch {M6-M7 0.078 M8-M9 0.114}

# SPARE CELLS
# Islands on a 20 um grid over the strip and the permute column, none in the channels between lanes, in
# halos or within 2.7 um of a lane's pins. The dispatcher (queue, head decode, configuration and event
# counters, records) lay in x 225 to 308 um and y 0 to 66 um in release 2.0's placement: a 12 um grid there.
set spare_pitch 20.0
set spare_dense {{225.0 0.0 308.5 66.0 12.0}}
set spare_pin_keepout 2.7

# PLACEMENT
set place_density 0.55

# CLOCK TREE
# The clock mux drives the tree; memories hang on leaves that it feeds through buffers alone
set clock_root u_clock_mux.u_select

# BUMPS
# Seven columns 44 um apart and eight rows 24 um apart, VDD and VSS in alternate rows, so that each
# supply has a bump every 44 by 48 um
set bump_columns 7
set bump_rows 8
set bump_pad 16.0
