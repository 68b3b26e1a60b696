name,figure,value
vls_lane,bench_sustained_pct,92.5
vls_lane,cell_area_um2,4773
vls_lane,core_area_um2,9034
vls_lane,die_area_um2,9195.9
vls_lane,excepted_endpoints,0
vls_lane,exceptions,2
vls_lane,hold_slack_ns,0.009113
vls_lane,period_ns,1.176
vls_lane,power_mw,21.2532
vls_lane,setup_slack_ns,0.054179
vls_lane,synth_cells,23739
vls_lane,timed_endpoints,28662
vls_lane,wire_length_um,209782
vls_top,bench_sustained_pct,92.5
vls_top,cell_area_um2,6198.77
vls_top,core_area_um2,58549.3
vls_top,die_area_um2,59296
vls_top,excepted_endpoints,0
vls_top,exceptions,4
vls_top,hold_slack_ns,0.01186
vls_top,period_ns,1.176
vls_top,power_mw,105.838
vls_top,setup_slack_ns,0.053489
vls_top,synth_cells,28964
vls_top,timed_endpoints,36390
vls_top,wire_length_um,495632
