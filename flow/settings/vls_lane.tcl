# TIMING
# The layout is built to the 1 GHz grade, which is the tighter of the two at every path
set sdc_file constraints/vls_lane_1ghz.func.sdc
set ::flow_scan_free 0

# FLOORPLAN
source flow/settings/outline.tcl
set die_width $lane_width
set die_height $lane_height
set core_margin $lane_margin
set signal_layers M2-M6
set clock_layers M4-M6

# MACROS
# Two stacked pairs of memories along the north edge, pins facing the logic between them
set macro_columns {west MY east R0}
set row_min_width 10.0

# PINS
set pin_side bottom
set pin_script flow/settings/vls_lane_pins.tcl

# POWER
set pdn_pin_layer M6
set rail_pitch 0.54
set straps {
    M5 0.12 0.072 2.16 1.5
    M6 0.288 0.096 4.32 1.504
}
set top_straps {}

# SPARE CELLS
# Islands on a 25 um grid over the standard-cell area, none within 2.7 um of a pin
set spare_pitch 25.0
set spare_dense {}
set spare_pin_keepout 2.7

# PLACEMENT
set place_density 0.62
