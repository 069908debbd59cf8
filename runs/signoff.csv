name,figure,value
sittang_demap,bench_cell_cycles,16
sittang_demap,bench_rotated_cell_cycles,16
sittang_demap,cell_area_um2,773889
sittang_demap,core_area_um2,2.11714e+06
sittang_demap,die_area_um2,2.18261e+06
sittang_demap,excepted_endpoints,0
sittang_demap,exceptions,6
sittang_demap,hold_slack_ns,0.035844
sittang_demap,period_ns,7.14
sittang_demap,power_mw,43.9063
sittang_demap,setup_slack_ns,0.087156
sittang_demap,synth_cells,49786
sittang_demap,timed_endpoints,54490
sittang_demap,wire_length_um,2.50344e+06
