name,figure,value
merge_tile,bench_quads_per_kcycle,1000
merge_tile,cell_area_um2,3564.5
merge_tile,core_area_um2,5878.66
merge_tile,die_area_um2,6259.37
merge_tile,excepted_endpoints,0
merge_tile,exceptions,2
merge_tile,hold_slack_ns,0.007437
merge_tile,period_ns,0.952
merge_tile,power_mw,7.48649
merge_tile,setup_slack_ns,0.024951
merge_tile,synth_cells,23173
merge_tile,timed_endpoints,13720
merge_tile,wire_length_um,90519.6
