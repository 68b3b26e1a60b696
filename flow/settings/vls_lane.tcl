# TIMING
set sdc_file constraints/vls_lane.func.sdc
set ::flow_scan_free 0

# FLOORPLAN
# The height follows from the utilization below unless die_height is given.
set die_width 56.0
set die_height ""
set target_utilization 0.54
set core_margin {1.08 0.54 0.216 0.216} ;# bottom top left right: pins below, no rail on the die edge
set signal_layers M2-M6
set clock_layers M4-M6

# MACROS
# Two stacked pairs of memories along the north edge, pins facing the logic between them
set macro_halo {2.0 2.0}
set macro_columns {west MY east R0}
set row_min_width 10.0

# PINS
set pin_side bottom
set pin_layers {M5 M3}

# POWER
set pdn_pin_layer M6
set rail_pitch 0.54
set straps {
    M5 0.12 0.072 2.16 1.5
    M6 0.288 0.096 4.32 1.504
}
set top_straps {}

# PLACEMENT
set place_density 0.62
