name,figure,value
sdm_slice,bench_cycles,24768
sdm_slice,bench_latency_cycles,8
sdm_slice,bench_symbols_per_cycle,2
sdm_slice,cell_area_um2,3573.94
sdm_slice,core_area_um2,23337.4
sdm_slice,die_area_um2,24166.9
sdm_slice,excepted_endpoints,10698
sdm_slice,exceptions,14
sdm_slice,hold_slack_ns,0.012347
sdm_slice,max_delays_ns,0.941
sdm_slice,period_ns,0.941
sdm_slice,power_mw,58.3749
sdm_slice,setup_slack_ns,0.048
sdm_slice,synth_cells,18974
sdm_slice,timed_endpoints,19526
sdm_slice,wire_length_um,275141
sdm_slice_eco1,bench_cycles,24832
sdm_slice_eco1,bench_latency_cycles,8
sdm_slice_eco1,bench_symbols_per_cycle,2
sdm_slice_eco1,cell_area_um2,3597.92
sdm_slice_eco1,core_area_um2,23337.4
sdm_slice_eco1,die_area_um2,24166.9
sdm_slice_eco1,excepted_endpoints,10714
sdm_slice_eco1,exceptions,14
sdm_slice_eco1,hold_slack_ns,0.012348
sdm_slice_eco1,max_delays_ns,0.941
sdm_slice_eco1,period_ns,0.941
sdm_slice_eco1,power_mw,58.3719
sdm_slice_eco1,setup_slack_ns,0.04691
sdm_slice_eco1,synth_cells,19410
sdm_slice_eco1,timed_endpoints,19544
sdm_slice_eco1,wire_length_um,280834
sdm_slice_split,bench_cycles,24832
sdm_slice_split,bench_latency_cycles,8
sdm_slice_split,bench_symbols_per_cycle,2
sdm_slice_split,cell_area_um2,3711.72
sdm_slice_split,core_area_um2,23337.4
sdm_slice_split,die_area_um2,24166.9
sdm_slice_split,excepted_endpoints,10760
sdm_slice_split,exceptions,14
sdm_slice_split,hold_slack_ns,0.011274
sdm_slice_split,max_delays_ns,0.941
sdm_slice_split,period_ns,0.941
sdm_slice_split,power_mw,76.4374
sdm_slice_split,setup_slack_ns,0.050554
sdm_slice_split,synth_cells,19023
sdm_slice_split,timed_endpoints,20188
sdm_slice_split,wire_length_um,327180
sdm_slice_split_eco2,bench_cycles,24832
sdm_slice_split_eco2,bench_latency_cycles,8
sdm_slice_split_eco2,bench_symbols_per_cycle,2
sdm_slice_split_eco2,cell_area_um2,3763.93
sdm_slice_split_eco2,core_area_um2,23337.4
sdm_slice_split_eco2,die_area_um2,24166.9
sdm_slice_split_eco2,excepted_endpoints,10766
sdm_slice_split_eco2,exceptions,14
sdm_slice_split_eco2,hold_slack_ns,0.012292
sdm_slice_split_eco2,max_delays_ns,0.941
sdm_slice_split_eco2,period_ns,0.941
sdm_slice_split_eco2,power_mw,76.6553
sdm_slice_split_eco2,setup_slack_ns,0.05328
sdm_slice_split_eco2,synth_cells,19090
sdm_slice_split_eco2,timed_endpoints,20198
sdm_slice_split_eco2,wire_length_um,324420
sdm_slice_split_fast,bench_cycles,24832
sdm_slice_split_fast,bench_latency_cycles,8
sdm_slice_split_fast,bench_symbols_per_cycle,2
sdm_slice_split_fast,cell_area_um2,3940.99
sdm_slice_split_fast,core_area_um2,23337.4
sdm_slice_split_fast,die_area_um2,24166.9
sdm_slice_split_fast,excepted_endpoints,10760
sdm_slice_split_fast,exceptions,14
sdm_slice_split_fast,hold_slack_ns,0.012253
sdm_slice_split_fast,max_delays_ns,0.833
sdm_slice_split_fast,period_ns,0.833
sdm_slice_split_fast,power_mw,85.6055
sdm_slice_split_fast,setup_slack_ns,0.043938
sdm_slice_split_fast,synth_cells,19604
sdm_slice_split_fast,timed_endpoints,20196
sdm_slice_split_fast,wire_length_um,330202
sdm_slice_split_spare,bench_cycles,24832
sdm_slice_split_spare,bench_latency_cycles,8
sdm_slice_split_spare,bench_symbols_per_cycle,2
sdm_slice_split_spare,cell_area_um2,3763.93
sdm_slice_split_spare,core_area_um2,23337.4
sdm_slice_split_spare,die_area_um2,24166.9
sdm_slice_split_spare,excepted_endpoints,10760
sdm_slice_split_spare,exceptions,14
sdm_slice_split_spare,hold_slack_ns,0.012287
sdm_slice_split_spare,max_delays_ns,0.941
sdm_slice_split_spare,period_ns,0.941
sdm_slice_split_spare,power_mw,76.6571
sdm_slice_split_spare,setup_slack_ns,0.053291
sdm_slice_split_spare,synth_cells,19023
sdm_slice_split_spare,timed_endpoints,20188
sdm_slice_split_spare,wire_length_um,323998
sdm_slice_tall,bench_cycles,24832
sdm_slice_tall,bench_latency_cycles,8
sdm_slice_tall,bench_symbols_per_cycle,2
sdm_slice_tall,cell_area_um2,3663.84
sdm_slice_tall,core_area_um2,23402.6
sdm_slice_tall,die_area_um2,24073.1
sdm_slice_tall,excepted_endpoints,10710
sdm_slice_tall,exceptions,14
sdm_slice_tall,hold_slack_ns,0.012348
sdm_slice_tall,max_delays_ns,0.941
sdm_slice_tall,period_ns,0.941
sdm_slice_tall,power_mw,58.694
sdm_slice_tall,setup_slack_ns,0.049085
sdm_slice_tall,synth_cells,19410
sdm_slice_tall,timed_endpoints,19542
sdm_slice_tall,wire_length_um,225609
sdm_slice_tall_fast,bench_cycles,24832
sdm_slice_tall_fast,bench_latency_cycles,8
sdm_slice_tall_fast,bench_symbols_per_cycle,2
sdm_slice_tall_fast,cell_area_um2,3640.92
sdm_slice_tall_fast,core_area_um2,23402.6
sdm_slice_tall_fast,die_area_um2,24073.1
sdm_slice_tall_fast,excepted_endpoints,10712
sdm_slice_tall_fast,exceptions,14
sdm_slice_tall_fast,hold_slack_ns,0.012225
sdm_slice_tall_fast,max_delays_ns,0.833
sdm_slice_tall_fast,period_ns,0.833
sdm_slice_tall_fast,power_mw,65.2643
sdm_slice_tall_fast,setup_slack_ns,0.04404
sdm_slice_tall_fast,synth_cells,19712
sdm_slice_tall_fast,timed_endpoints,19543
sdm_slice_tall_fast,wire_length_um,223943
