name,figure,value
dbf_tile,bench_beam_interval_cycles,8
dbf_tile,bench_latency_cycles,25
dbf_tile,cell_area_um2,2405.18
dbf_tile,core_area_um2,5718.16
dbf_tile,die_area_um2,6050.82
dbf_tile,excepted_endpoints,0
dbf_tile,exceptions,2
dbf_tile,hold_slack_ns,0.003007
dbf_tile,period_ns,0.889
dbf_tile,power_mw,28.6828
dbf_tile,setup_slack_ns,0.001023
dbf_tile,synth_cells,17055
dbf_tile,timed_endpoints,14664
dbf_tile,wire_length_um,76196.3
dbf_tile_spare,bench_beam_interval_cycles,8
dbf_tile_spare,bench_latency_cycles,25
dbf_tile_spare,cell_area_um2,2436.01
dbf_tile_spare,core_area_um2,5718.16
dbf_tile_spare,die_area_um2,6050.82
dbf_tile_spare,excepted_endpoints,0
dbf_tile_spare,exceptions,2
dbf_tile_spare,hold_slack_ns,0.003006
dbf_tile_spare,period_ns,0.889
dbf_tile_spare,power_mw,28.684
dbf_tile_spare,setup_slack_ns,0.001044
dbf_tile_spare,synth_cells,17055
dbf_tile_spare,timed_endpoints,14664
dbf_tile_spare,wire_length_um,76436.8
dbf_top,bench_beam_interval_cycles,8
dbf_top,bench_latency_cycles,25
dbf_top,cell_area_um2,781.867
dbf_top,core_area_um2,43152.5
dbf_top,die_area_um2,43346.9
dbf_top,excepted_endpoints,136
dbf_top,exceptions,4
dbf_top,hold_slack_ns,0.0137
dbf_top,period_ns,0.889
dbf_top,power_mw,143.288
dbf_top,setup_slack_ns,0.042821
dbf_top,synth_cells,3651
dbf_top,timed_endpoints,8673
dbf_top,wire_length_um,60317.1
dbf_top_eco,bench_beam_interval_cycles,8
dbf_top_eco,bench_latency_cycles,25
dbf_top_eco,cell_area_um2,784.666
dbf_top_eco,core_area_um2,43152.5
dbf_top_eco,die_area_um2,43346.9
dbf_top_eco,excepted_endpoints,136
dbf_top_eco,exceptions,4
dbf_top_eco,hold_slack_ns,0.01411
dbf_top_eco,period_ns,0.889
dbf_top_eco,power_mw,143.29
dbf_top_eco,setup_slack_ns,0.043782
dbf_top_eco,synth_cells,3734
dbf_top_eco,timed_endpoints,8680
dbf_top_eco,wire_length_um,60540.3
dbf_top_eco2,bench_beam_interval_cycles,8
dbf_top_eco2,bench_latency_cycles,25
dbf_top_eco2,cell_area_um2,802.673
dbf_top_eco2,core_area_um2,43152.5
dbf_top_eco2,die_area_um2,43346.9
dbf_top_eco2,excepted_endpoints,136
dbf_top_eco2,exceptions,4
dbf_top_eco2,hold_slack_ns,0.011555
dbf_top_eco2,period_ns,0.889
dbf_top_eco2,power_mw,143.313
dbf_top_eco2,setup_slack_ns,0.044744
dbf_top_eco2,synth_cells,3734
dbf_top_eco2,timed_endpoints,8680
dbf_top_eco2,wire_length_um,61358.4
dbf_top_spare,bench_beam_interval_cycles,8
dbf_top_spare,bench_latency_cycles,25
dbf_top_spare,cell_area_um2,852.58
dbf_top_spare,core_area_um2,43152.5
dbf_top_spare,die_area_um2,43346.9
dbf_top_spare,excepted_endpoints,136
dbf_top_spare,exceptions,4
dbf_top_spare,hold_slack_ns,0.011523
dbf_top_spare,period_ns,0.889
dbf_top_spare,power_mw,143.314
dbf_top_spare,setup_slack_ns,0.044782
dbf_top_spare,synth_cells,3734
dbf_top_spare,timed_endpoints,8680
dbf_top_spare,wire_length_um,61627.7
dbf_wsum,bench_beam_interval_cycles,8
dbf_wsum,bench_latency_cycles,25
dbf_wsum,cell_area_um2,4968.98
dbf_wsum,core_area_um2,7482.19
dbf_wsum,die_area_um2,8062.94
dbf_wsum,excepted_endpoints,0
dbf_wsum,exceptions,1
dbf_wsum,hold_slack_ns,0.001264
dbf_wsum,period_ns,0.889
dbf_wsum,power_mw,24.2869
dbf_wsum,setup_slack_ns,0.006613
dbf_wsum,synth_cells,37024
dbf_wsum,timed_endpoints,19111
dbf_wsum,wire_length_um,160895
dbf_wsum_spare,bench_beam_interval_cycles,8
dbf_wsum_spare,bench_latency_cycles,25
dbf_wsum_spare,cell_area_um2,5049.52
dbf_wsum_spare,core_area_um2,7482.19
dbf_wsum_spare,die_area_um2,8062.94
dbf_wsum_spare,excepted_endpoints,0
dbf_wsum_spare,exceptions,1
dbf_wsum_spare,hold_slack_ns,0.000521
dbf_wsum_spare,period_ns,0.889
dbf_wsum_spare,power_mw,24.2923
dbf_wsum_spare,setup_slack_ns,0.005197
dbf_wsum_spare,synth_cells,37024
dbf_wsum_spare,timed_endpoints,19111
dbf_wsum_spare,wire_length_um,161592
