name,figure,value
bracken_decoder,bench_eval_lanes,4
bracken_decoder,bench_ingest_cycles_per_sector,820
bracken_decoder,bench_interleave_cycles,136
bracken_decoder,cell_area_um2,6783.68
bracken_decoder,core_area_um2,12106.2
bracken_decoder,die_area_um2,12608.9
bracken_decoder,excepted_endpoints,24
bracken_decoder,exceptions,3
bracken_decoder,hold_slack_ns,0.009412
bracken_decoder,period_ns,0.941
bracken_decoder,power_mw,10.5167
bracken_decoder,setup_slack_ns,0.004164
bracken_decoder,synth_cells,40411
bracken_decoder,timed_endpoints,35588
bracken_decoder,wire_length_um,209114
bracken_slice,bench_eval_lanes,4
bracken_slice,bench_ingest_cycles_per_sector,820
bracken_slice,bench_interleave_cycles,136
bracken_slice,cell_area_um2,4941.86
bracken_slice,core_area_um2,32941.6
bracken_slice,die_area_um2,33813.1
bracken_slice,excepted_endpoints,16
bracken_slice,exceptions,3
bracken_slice,hold_slack_ns,0.00968
bracken_slice,period_ns,0.941
bracken_slice,power_mw,62.6518
bracken_slice,setup_slack_ns,0.016852
bracken_slice,synth_cells,33106
bracken_slice,timed_endpoints,22197
bracken_slice,wire_length_um,327459
bracken_top,bench_eval_lanes,4
bracken_top,bench_ingest_cycles_per_sector,820
bracken_top,bench_interleave_cycles,136
bracken_top,cell_area_um2,2036.78
bracken_top,core_area_um2,194787
bracken_top,die_area_um2,196815
bracken_top,excepted_endpoints,196
bracken_top,exceptions,18
bracken_top,hold_slack_ns,0.001987
bracken_top,interleave_cycle_lanes,544
bracken_top,max_delays_ns,18.941
bracken_top,period_ns,0.941
bracken_top,power_mw,265.801
bracken_top,setup_slack_ns,0.017413
bracken_top,synth_cells,6115
bracken_top,timed_endpoints,8548
bracken_top,wire_length_um,253882
bracken_top_1_1,bench_eval_lanes,4
bracken_top_1_1,bench_ingest_cycles_per_sector,820
bracken_top_1_1,bench_interleave_cycles,136
bracken_top_1_1,cell_area_um2,2073.6
bracken_top_1_1,core_area_um2,194787
bracken_top_1_1,die_area_um2,196815
bracken_top_1_1,eco_changed_cells_pct,1.98122
bracken_top_1_1,excepted_endpoints,228
bracken_top_1_1,exceptions,18
bracken_top_1_1,hold_slack_ns,0.002496
bracken_top_1_1,interleave_cycle_lanes,544
bracken_top_1_1,max_delays_ns,18.941
bracken_top_1_1,period_ns,0.941
bracken_top_1_1,power_mw,265.868
bracken_top_1_1,setup_slack_ns,0.020219
bracken_top_1_1,synth_cells,6383
bracken_top_1_1,timed_endpoints,8732
bracken_top_1_1,wire_length_um,259574
bracken_top_1_2,bench_eval_lanes,4
bracken_top_1_2,bench_ingest_cycles_per_sector,820
bracken_top_1_2,bench_interleave_cycles,136
bracken_top_1_2,cell_area_um2,2085.16
bracken_top_1_2,core_area_um2,194787
bracken_top_1_2,die_area_um2,196815
bracken_top_1_2,eco_changed_cells_pct,1.25838
bracken_top_1_2,excepted_endpoints,3870
bracken_top_1_2,exceptions,17
bracken_top_1_2,hold_slack_ns,0.002695
bracken_top_1_2,interleave_cycle_lanes,544
bracken_top_1_2,max_delays_ns,18.941
bracken_top_1_2,period_ns,0.941
bracken_top_1_2,power_mw,265.877
bracken_top_1_2,setup_slack_ns,0.016285
bracken_top_1_2,synth_cells,6325
bracken_top_1_2,timed_endpoints,10560
bracken_top_1_2,wire_length_um,261918
bracken_top_revb,bench_eval_lanes,4
bracken_top_revb,bench_ingest_cycles_per_sector,820
bracken_top_revb,bench_interleave_cycles,136
bracken_top_revb,cell_area_um2,2035.66
bracken_top_revb,core_area_um2,194787
bracken_top_revb,die_area_um2,196815
bracken_top_revb,eco_changed_cells_pct,0
bracken_top_revb,excepted_endpoints,196
bracken_top_revb,exceptions,18
bracken_top_revb,hold_slack_ns,0.002534
bracken_top_revb,interleave_cycle_lanes,544
bracken_top_revb,max_delays_ns,18.941
bracken_top_revb,period_ns,0.941
bracken_top_revb,power_mw,265.803
bracken_top_revb,setup_slack_ns,0.018669
bracken_top_revb,synth_cells,6115
bracken_top_revb,timed_endpoints,8548
bracken_top_revb,wire_length_um,257784
bracken_top_revb_1_1,bench_eval_lanes,4
bracken_top_revb_1_1,bench_ingest_cycles_per_sector,820
bracken_top_revb_1_1,bench_interleave_cycles,136
bracken_top_revb_1_1,cell_area_um2,2072.37
bracken_top_revb_1_1,core_area_um2,194787
bracken_top_revb_1_1,die_area_um2,196815
bracken_top_revb_1_1,eco_changed_cells_pct,0
bracken_top_revb_1_1,excepted_endpoints,228
bracken_top_revb_1_1,exceptions,18
bracken_top_revb_1_1,hold_slack_ns,0.002525
bracken_top_revb_1_1,interleave_cycle_lanes,544
bracken_top_revb_1_1,max_delays_ns,18.941
bracken_top_revb_1_1,period_ns,0.941
bracken_top_revb_1_1,power_mw,265.869
bracken_top_revb_1_1,setup_slack_ns,0.018091
bracken_top_revb_1_1,synth_cells,6383
bracken_top_revb_1_1,timed_endpoints,8732
bracken_top_revb_1_1,wire_length_um,263458
bracken_top_revb_1_2,bench_eval_lanes,4
bracken_top_revb_1_2,bench_ingest_cycles_per_sector,820
bracken_top_revb_1_2,bench_interleave_cycles,136
bracken_top_revb_1_2,cell_area_um2,2084.04
bracken_top_revb_1_2,core_area_um2,194787
bracken_top_revb_1_2,die_area_um2,196815
bracken_top_revb_1_2,eco_changed_cells_pct,0
bracken_top_revb_1_2,excepted_endpoints,3870
bracken_top_revb_1_2,exceptions,17
bracken_top_revb_1_2,hold_slack_ns,0.002796
bracken_top_revb_1_2,interleave_cycle_lanes,544
bracken_top_revb_1_2,max_delays_ns,18.941
bracken_top_revb_1_2,period_ns,0.941
bracken_top_revb_1_2,power_mw,265.879
bracken_top_revb_1_2,setup_slack_ns,0.016286
bracken_top_revb_1_2,synth_cells,6325
bracken_top_revb_1_2,timed_endpoints,10560
bracken_top_revb_1_2,wire_length_um,265805
