# OUTLINES
# The lane and the top are sized together. The lane holds its cells and taps at the target utilization,
# and the top, four lanes and three channels wide and a lane and the strip tall, keeps its aspect ratio.
set target_utilization 0.54
set top_aspect 1.6
set lane_cell_area 3890.8 ;# um2, synthesis at LANE_QUEUE_DEPTH 24
set tap_area_per_um 0.324 ;# three 0.108 um taps in each 0.27 um row
set lane_margin {1.08 0.54 0.216 0.216} ;# bottom top left right: pins below, no rail on the die edge
set sram_size {8.36 42.0}
set macro_halo {2.0 2.0}

# The strip below the lanes and the permute columns east of lane 3: a channel, two memory columns and
# the crossbar between them
set strip_height 34.56
set lane_channel 9.936
set permute_channel 10.0
set crossbar_width 18.64
lassign $sram_size sram_width sram_height
set permute_width [expr {$permute_channel + 2 * $sram_width + $crossbar_width}]

# LANE
# Two columns of stacked memories against the side and north edges block their area and their inner
# and lower halos.
lassign $lane_margin margin_bottom margin_top margin_left margin_right
lassign $macro_halo halo_x halo_y
set lane_blocked [expr {2 * ($sram_width + $halo_x - $margin_left) * (2 * $sram_height + $halo_y - $margin_top)}]

# For a lane core of x by y um:
#   utilization  x y = blocked + (cells + taps y) / u,  so  y (x - taps / u) = blocked + cells / u
#   aspect       4 w + 3 channel + permute = aspect (h + strip),  so  y = (4 / aspect) x + offset
# which together give a quadratic in x.
set slope [expr {4.0 / $top_aspect}]
set offset [expr {(4 * ($margin_left + $margin_right) + 3 * $lane_channel + $permute_width) / $top_aspect
    - $strip_height - $margin_bottom - $margin_top}]
set tap_share [expr {$tap_area_per_um / $target_utilization}]
set lane_need [expr {$lane_blocked + $lane_cell_area / $target_utilization}]
set square_term $slope
set linear_term [expr {$offset - $slope * $tap_share}]
set constant_term [expr {-($offset * $tap_share + $lane_need)}]
set core_x [expr {(-$linear_term + sqrt($linear_term ** 2 - 4 * $square_term * $constant_term)) / (2 * $square_term)}]

# The width falls on the 0.432 um grid of sites and upper tracks; the height then follows from the
# utilization and is rounded to whole rows.
set lane_width [expr {round(($core_x + $margin_left + $margin_right) / 0.432) * 0.432}]
set core_x [expr {$lane_width - $margin_left - $margin_right}]
set lane_rows [expr {round($lane_need / ($core_x - $tap_share) / 0.27)}]
set lane_height [expr {$margin_bottom + $lane_rows * 0.27 + $margin_top}]

# TOP
set top_width [expr {4 * $lane_width + 3 * $lane_channel + $permute_width}]
set top_height [expr {$lane_height + $strip_height}]
