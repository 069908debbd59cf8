name,figure,value
sittang_demap,bench_cell_cycles,16
sittang_demap,bench_rotated_cell_cycles,16
sittang_demap,cell_area_um2,776387
sittang_demap,core_area_um2,2.11714e+06
sittang_demap,die_area_um2,2.18261e+06
sittang_demap,excepted_endpoints,0
sittang_demap,exceptions,6
sittang_demap,hold_slack_ns,0.019224
sittang_demap,period_ns,7.14
sittang_demap,power_mw,44.2157
sittang_demap,setup_slack_ns,0.122913
sittang_demap,synth_cells,50090
sittang_demap,timed_endpoints,54428
sittang_demap,wire_length_um,2.57687e+06
