name,figure,value
ost,bench_bist_cycles,10281
ost,bench_events_per_cycle,1.515
ost,bench_fill_latency_cycles,7
ost,cell_area_um2,8944.26
ost,core_area_um2,36724.3
ost,die_area_um2,38446.8
ost,excepted_endpoints,15886
ost,exceptions,38
ost,hold_slack_ns,0.012175
ost,max_delays_ns,56.176
ost,period_ns,1.176
ost,power_mw,90.9466
ost,setup_slack_ns,0.048064
ost,synth_cells,46976
ost,timed_endpoints,88610
ost,wire_length_um,631605
ost_1g,bench_bist_cycles,10310
ost_1g,bench_events_per_cycle,1.534
ost_1g,bench_fill_latency_cycles,7
ost_1g,cell_area_um2,9179.1
ost_1g,core_area_um2,36724.3
ost_1g,die_area_um2,38446.8
ost_1g,excepted_endpoints,15696
ost_1g,exceptions,38
ost_1g,hold_slack_ns,0.013058
ost_1g,max_delays_ns,56
ost_1g,period_ns,1
ost_1g,power_mw,107.267
ost_1g,setup_slack_ns,0.019994
ost_1g,synth_cells,47826
ost_1g,timed_endpoints,88246
ost_1g,wire_length_um,641593
ost_1g_mend,bench_bist_cycles,10310
ost_1g_mend,bench_events_per_cycle,1.52
ost_1g_mend,bench_fill_latency_cycles,7
ost_1g_mend,cell_area_um2,9095.4
ost_1g_mend,core_area_um2,36724.3
ost_1g_mend,die_area_um2,38446.8
ost_1g_mend,excepted_endpoints,15712
ost_1g_mend,exceptions,38
ost_1g_mend,hold_slack_ns,0.012565
ost_1g_mend,max_delays_ns,56
ost_1g_mend,period_ns,1
ost_1g_mend,power_mw,107.125
ost_1g_mend,setup_slack_ns,0.043853
ost_1g_mend,synth_cells,47564
ost_1g_mend,timed_endpoints,88658
ost_1g_mend,wire_length_um,630500
ost_1g_pairs,bench_bist_cycles,10310
ost_1g_pairs,bench_events_per_cycle,1.534
ost_1g_pairs,bench_fill_latency_cycles,7
ost_1g_pairs,cell_area_um2,9179.1
ost_1g_pairs,core_area_um2,36724.3
ost_1g_pairs,die_area_um2,38446.8
ost_1g_pairs,excepted_endpoints,15700
ost_1g_pairs,exceptions,38
ost_1g_pairs,hold_slack_ns,0.013056
ost_1g_pairs,max_delays_ns,56
ost_1g_pairs,period_ns,1
ost_1g_pairs,power_mw,107.27
ost_1g_pairs,setup_slack_ns,0.019799
ost_1g_pairs,synth_cells,48217
ost_1g_pairs,timed_endpoints,88254
ost_1g_pairs,wire_length_um,641771
ost_mend,bench_bist_cycles,10298
ost_mend,bench_events_per_cycle,1.512
ost_mend,bench_fill_latency_cycles,7
ost_mend,cell_area_um2,9011.75
ost_mend,core_area_um2,36724.3
ost_mend,die_area_um2,38446.8
ost_mend,excepted_endpoints,15872
ost_mend,exceptions,38
ost_mend,hold_slack_ns,0.012446
ost_mend,max_delays_ns,56.176
ost_mend,period_ns,1.176
ost_mend,power_mw,90.831
ost_mend,setup_slack_ns,0.065109
ost_mend,synth_cells,46766
ost_mend,timed_endpoints,88978
ost_mend,wire_length_um,616476
ost_pairs,bench_bist_cycles,10298
ost_pairs,bench_events_per_cycle,1.515
ost_pairs,bench_fill_latency_cycles,7
ost_pairs,cell_area_um2,9078.51
ost_pairs,core_area_um2,36724.3
ost_pairs,die_area_um2,38446.8
ost_pairs,excepted_endpoints,15860
ost_pairs,exceptions,38
ost_pairs,hold_slack_ns,0.012176
ost_pairs,max_delays_ns,56.176
ost_pairs,period_ns,1.176
ost_pairs,power_mw,90.9554
ost_pairs,setup_slack_ns,0.048302
ost_pairs,synth_cells,47442
ost_pairs,timed_endpoints,88574
ost_pairs,wire_length_um,633230
ost_ring,bench_bist_cycles,10298
ost_ring,bench_events_per_cycle,1.515
ost_ring,bench_fill_latency_cycles,7
ost_ring,cell_area_um2,9078.51
ost_ring,core_area_um2,36724.3
ost_ring,die_area_um2,38446.8
ost_ring,excepted_endpoints,15850
ost_ring,exceptions,38
ost_ring,hold_slack_ns,0.012175
ost_ring,max_delays_ns,56.176
ost_ring,period_ns,1.176
ost_ring,power_mw,90.9489
ost_ring,setup_slack_ns,0.049429
ost_ring,synth_cells,47530
ost_ring,timed_endpoints,88558
ost_ring,wire_length_um,632906
ost_spare,bench_bist_cycles,10298
ost_spare,bench_events_per_cycle,1.515
ost_spare,bench_fill_latency_cycles,7
ost_spare,cell_area_um2,9078.51
ost_spare,core_area_um2,36724.3
ost_spare,die_area_um2,38446.8
ost_spare,excepted_endpoints,15850
ost_spare,exceptions,38
ost_spare,hold_slack_ns,0.012175
ost_spare,max_delays_ns,56.176
ost_spare,period_ns,1.176
ost_spare,power_mw,90.948
ost_spare,setup_slack_ns,0.050047
ost_spare,synth_cells,49148
ost_spare,timed_endpoints,88558
ost_spare,wire_length_um,632450
ost_tap,bench_bist_cycles,10298
ost_tap,bench_events_per_cycle,1.515
ost_tap,bench_fill_latency_cycles,7
ost_tap,cell_area_um2,8944.98
ost_tap,core_area_um2,36724.3
ost_tap,die_area_um2,38446.8
ost_tap,excepted_endpoints,15850
ost_tap,exceptions,38
ost_tap,hold_slack_ns,0.012175
ost_tap,max_delays_ns,56.176
ost_tap,period_ns,1.176
ost_tap,power_mw,90.9465
ost_tap,setup_slack_ns,0.049742
ost_tap,synth_cells,49148
ost_tap,timed_endpoints,88558
ost_tap,wire_length_um,631646
