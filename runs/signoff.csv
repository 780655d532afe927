name,figure,value
margaret_mfnr,bench_quads_per_kcycle,1000
margaret_mfnr,cell_area_um2,11482.5
margaret_mfnr,core_area_um2,94435
margaret_mfnr,die_area_um2,95942.9
margaret_mfnr,excepted_endpoints,12349
margaret_mfnr,exceptions,18
margaret_mfnr,hold_slack_ns,0.012175
margaret_mfnr,max_delays_ns,14.952
margaret_mfnr,period_ns,0.952
margaret_mfnr,power_mw,226.96
margaret_mfnr,setup_slack_ns,0.057814
margaret_mfnr,synth_cells,46247
margaret_mfnr,timed_endpoints,72346
margaret_mfnr,wire_length_um,930434
margaret_mfnr_coarse_resync,bench_quads_per_kcycle,1000
margaret_mfnr_coarse_resync,cell_area_um2,11922.8
margaret_mfnr_coarse_resync,core_area_um2,94435
margaret_mfnr_coarse_resync,die_area_um2,95942.9
margaret_mfnr_coarse_resync,excepted_endpoints,5045
margaret_mfnr_coarse_resync,exceptions,18
margaret_mfnr_coarse_resync,hold_slack_ns,0.008614
margaret_mfnr_coarse_resync,max_delays_ns,14.952
margaret_mfnr_coarse_resync,own_power_mw,44.9198
margaret_mfnr_coarse_resync,period_ns,0.952
margaret_mfnr_coarse_resync,power_mw,227.143
margaret_mfnr_coarse_resync,setup_slack_ns,0.013102
margaret_mfnr_coarse_resync,synth_cells,46887
margaret_mfnr_coarse_resync,timed_endpoints,72458
margaret_mfnr_coarse_resync,wire_length_um,936930
margaret_mfnr_low_power,bench_quads_per_kcycle,1000
margaret_mfnr_low_power,cell_area_um2,11329.7
margaret_mfnr_low_power,core_area_um2,94435
margaret_mfnr_low_power,die_area_um2,95942.9
margaret_mfnr_low_power,excepted_endpoints,12359
margaret_mfnr_low_power,exceptions,18
margaret_mfnr_low_power,hold_slack_ns,0.00747
margaret_mfnr_low_power,max_delays_ns,14.952
margaret_mfnr_low_power,own_power_mw,44.0672
margaret_mfnr_low_power,period_ns,0.952
margaret_mfnr_low_power,power_mw,226.31
margaret_mfnr_low_power,setup_slack_ns,0.036091
margaret_mfnr_low_power,synth_cells,46525
margaret_mfnr_low_power,timed_endpoints,72358
margaret_mfnr_low_power,wire_length_um,934605
margaret_mfnr_reset_mend,bench_quads_per_kcycle,1000
margaret_mfnr_reset_mend,cell_area_um2,12009.8
margaret_mfnr_reset_mend,core_area_um2,94435
margaret_mfnr_reset_mend,die_area_um2,95942.9
margaret_mfnr_reset_mend,excepted_endpoints,5045
margaret_mfnr_reset_mend,exceptions,18
margaret_mfnr_reset_mend,hold_slack_ns,0.00021
margaret_mfnr_reset_mend,max_delays_ns,14.952
margaret_mfnr_reset_mend,own_power_mw,44.885
margaret_mfnr_reset_mend,period_ns,0.952
margaret_mfnr_reset_mend,power_mw,227.149
margaret_mfnr_reset_mend,setup_slack_ns,0.038443
margaret_mfnr_reset_mend,synth_cells,46684
margaret_mfnr_reset_mend,timed_endpoints,72490
margaret_mfnr_reset_mend,wire_length_um,938940
margaret_mfnr_saturated,bench_quads_per_kcycle,1000
margaret_mfnr_saturated,cell_area_um2,11501.3
margaret_mfnr_saturated,core_area_um2,94435
margaret_mfnr_saturated,die_area_um2,95942.9
margaret_mfnr_saturated,excepted_endpoints,12359
margaret_mfnr_saturated,exceptions,18
margaret_mfnr_saturated,hold_slack_ns,0.012175
margaret_mfnr_saturated,max_delays_ns,14.952
margaret_mfnr_saturated,period_ns,0.952
margaret_mfnr_saturated,power_mw,226.888
margaret_mfnr_saturated,setup_slack_ns,0.057815
margaret_mfnr_saturated,synth_cells,46849
margaret_mfnr_saturated,timed_endpoints,72358
margaret_mfnr_saturated,wire_length_um,934119
margaret_mfnr_spare,bench_quads_per_kcycle,1000
margaret_mfnr_spare,cell_area_um2,12092.9
margaret_mfnr_spare,core_area_um2,94435
margaret_mfnr_spare,die_area_um2,95942.9
margaret_mfnr_spare,excepted_endpoints,12359
margaret_mfnr_spare,exceptions,18
margaret_mfnr_spare,hold_slack_ns,0.000188
margaret_mfnr_spare,max_delays_ns,14.952
margaret_mfnr_spare,own_power_mw,45.2762
margaret_mfnr_spare,period_ns,0.952
margaret_mfnr_spare,power_mw,227.526
margaret_mfnr_spare,setup_slack_ns,0.016354
margaret_mfnr_spare,synth_cells,46525
margaret_mfnr_spare,timed_endpoints,72358
margaret_mfnr_spare,wire_length_um,945432
margaret_mfnr_valid_reset,bench_quads_per_kcycle,1000
margaret_mfnr_valid_reset,cell_area_um2,11501.3
margaret_mfnr_valid_reset,core_area_um2,94435
margaret_mfnr_valid_reset,die_area_um2,95942.9
margaret_mfnr_valid_reset,excepted_endpoints,12359
margaret_mfnr_valid_reset,exceptions,18
margaret_mfnr_valid_reset,hold_slack_ns,0.012175
margaret_mfnr_valid_reset,max_delays_ns,14.952
margaret_mfnr_valid_reset,period_ns,0.952
margaret_mfnr_valid_reset,power_mw,226.888
margaret_mfnr_valid_reset,setup_slack_ns,0.057746
margaret_mfnr_valid_reset,synth_cells,46525
margaret_mfnr_valid_reset,timed_endpoints,72358
margaret_mfnr_valid_reset,wire_length_um,934213
merge_tile,bench_quads_per_kcycle,1000
merge_tile,cell_area_um2,3560.8
merge_tile,core_area_um2,5878.66
merge_tile,die_area_um2,6259.37
merge_tile,excepted_endpoints,0
merge_tile,exceptions,2
merge_tile,hold_slack_ns,0.007743
merge_tile,period_ns,0.952
merge_tile,power_mw,7.49625
merge_tile,setup_slack_ns,0.016884
merge_tile,synth_cells,23173
merge_tile,timed_endpoints,13720
merge_tile,wire_length_um,90602.6
