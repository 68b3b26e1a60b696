name,figure,value
vls_lane,bench_sustained_pct,92.5
vls_lane,cell_area_um2,5046.04
vls_lane,core_area_um2,9034
vls_lane,die_area_um2,9195.9
vls_lane,excepted_endpoints,0
vls_lane,exceptions,2
vls_lane,hold_slack_ns,0.012523
vls_lane,period_ns,1.176
vls_lane,power_mw,21.6125
vls_lane,setup_slack_ns,0.046316
vls_lane,synth_cells,25768
vls_lane,timed_endpoints,28662
vls_lane,wire_length_um,208509
vls_lane_1ghz,bench_sustained_pct,92.5
vls_lane_1ghz,cell_area_um2,5046.04
vls_lane_1ghz,core_area_um2,9034
vls_lane_1ghz,die_area_um2,9195.9
vls_lane_1ghz,excepted_endpoints,0
vls_lane_1ghz,exceptions,2
vls_lane_1ghz,hold_slack_ns,0.012523
vls_lane_1ghz,period_ns,1
vls_lane_1ghz,power_mw,25.3573
vls_lane_1ghz,setup_slack_ns,0.022166
vls_lane_1ghz,synth_cells,25768
vls_lane_1ghz,timed_endpoints,28662
vls_lane_1ghz,wire_length_um,208509
vls_top,bench_sustained_pct,92.5
vls_top,cell_area_um2,6153.94
vls_top,core_area_um2,58549.3
vls_top,die_area_um2,59296
vls_top,excepted_endpoints,0
vls_top,exceptions,4
vls_top,hold_slack_ns,0.012525
vls_top,period_ns,1.176
vls_top,power_mw,107.284
vls_top,setup_slack_ns,0.104841
vls_top,synth_cells,29916
vls_top,timed_endpoints,36394
vls_top,wire_length_um,517234
vls_top_1ghz,bench_sustained_pct,92.5
vls_top_1ghz,cell_area_um2,6153.94
vls_top_1ghz,core_area_um2,58549.3
vls_top_1ghz,die_area_um2,59296
vls_top_1ghz,excepted_endpoints,0
vls_top_1ghz,exceptions,4
vls_top_1ghz,hold_slack_ns,0.012525
vls_top_1ghz,period_ns,1
vls_top_1ghz,power_mw,125.864
vls_top_1ghz,setup_slack_ns,0.023678
vls_top_1ghz,synth_cells,29916
vls_top_1ghz,timed_endpoints,36394
vls_top_1ghz,wire_length_um,517234
