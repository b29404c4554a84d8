name,figure,value
trg_engine,bench_cycles,81688
trg_engine,bench_idle_end_ns,98428
trg_engine,bench_idle_start_ns,394
trg_engine,bench_latency_cycles,8
trg_engine,bench_throughput_msps,108
trg_engine,bench_workload_end_ns,731530
trg_engine,bench_workload_start_ns,703744
trg_engine,cell_area_um2,188645
trg_engine,core_area_um2,353659
trg_engine,die_area_um2,367500
trg_engine,excepted_endpoints,0
trg_engine,exceptions,4
trg_engine,hold_slack_ns,0.086983
trg_engine,period_ns,9.259
trg_engine,power_mw,0.925899
trg_engine,setup_slack_ns,0.328697
trg_engine,synth_cells,17424
trg_engine,timed_endpoints,12564
trg_engine,wire_length_um,895743
trg_engine_b2,bench_cycles,81688
trg_engine_b2,bench_idle_end_ns,98428
trg_engine_b2,bench_idle_start_ns,394
trg_engine_b2,bench_latency_cycles,8
trg_engine_b2,bench_throughput_msps,108
trg_engine_b2,bench_workload_end_ns,731530
trg_engine_b2,bench_workload_start_ns,703744
trg_engine_b2,cell_area_um2,193913
trg_engine_b2,core_area_um2,353659
trg_engine_b2,die_area_um2,367500
trg_engine_b2,excepted_endpoints,0
trg_engine_b2,exceptions,4
trg_engine_b2,hold_slack_ns,0.08944
trg_engine_b2,period_ns,9.259
trg_engine_b2,power_mw,0.925039
trg_engine_b2,setup_slack_ns,0.402341
trg_engine_b2,synth_cells,17424
trg_engine_b2,timed_endpoints,12564
trg_engine_b2,wire_length_um,899135
trg_engine_b3,bench_cycles,81688
trg_engine_b3,bench_idle_end_ns,98428
trg_engine_b3,bench_idle_start_ns,394
trg_engine_b3,bench_latency_cycles,8
trg_engine_b3,bench_throughput_msps,108
trg_engine_b3,bench_workload_end_ns,731530
trg_engine_b3,bench_workload_start_ns,703744
trg_engine_b3,cell_area_um2,193547
trg_engine_b3,core_area_um2,284035
trg_engine_b3,die_area_um2,297000
trg_engine_b3,excepted_endpoints,0
trg_engine_b3,exceptions,4
trg_engine_b3,hold_slack_ns,0.098836
trg_engine_b3,period_ns,9.259
trg_engine_b3,power_mw,0.891853
trg_engine_b3,setup_slack_ns,0.468447
trg_engine_b3,synth_cells,17424
trg_engine_b3,timed_endpoints,12564
trg_engine_b3,wire_length_um,809144
trg_engine_g125,bench_cycles,81688
trg_engine_g125,bench_idle_end_ns,85044
trg_engine_g125,bench_idle_start_ns,340
trg_engine_g125,bench_latency_cycles,8
trg_engine_g125,bench_throughput_msps,125
trg_engine_g125,bench_workload_end_ns,632060
trg_engine_g125,bench_workload_start_ns,608052
trg_engine_g125,cell_area_um2,214082
trg_engine_g125,core_area_um2,353659
trg_engine_g125,die_area_um2,367500
trg_engine_g125,excepted_endpoints,0
trg_engine_g125,exceptions,4
trg_engine_g125,hold_slack_ns,0.128316
trg_engine_g125,period_ns,8
trg_engine_g125,power_mw,1.09513
trg_engine_g125,setup_slack_ns,0.228245
trg_engine_g125,synth_cells,21476
trg_engine_g125,timed_endpoints,12884
trg_engine_g125,wire_length_um,974711
trg_top,bench_cycles,81688
trg_top,bench_idle_end_ns,98428
trg_top,bench_idle_start_ns,394
trg_top,bench_latency_cycles,8
trg_top,bench_throughput_msps,108
trg_top,bench_workload_end_ns,731530
trg_top,bench_workload_start_ns,703744
trg_top,cell_area_um2,204780
trg_top,core_area_um2,5.90935e+06
trg_top,die_area_um2,5.96131e+06
trg_top,excepted_endpoints,4140
trg_top,exceptions,8
trg_top,hold_slack_ns,0.11072
trg_top,max_delays_ns,77.777
trg_top,period_ns,9.259
trg_top,power_mw,57.2442
trg_top,setup_slack_ns,1.0891
trg_top,synth_cells,10592
trg_top,timed_endpoints,20833
trg_top,wire_length_um,2.70739e+06
trg_top_b2,bench_cycles,81688
trg_top_b2,bench_idle_end_ns,98428
trg_top_b2,bench_idle_start_ns,394
trg_top_b2,bench_latency_cycles,8
trg_top_b2,bench_throughput_msps,108
trg_top_b2,bench_workload_end_ns,731530
trg_top_b2,bench_workload_start_ns,703744
trg_top_b2,cell_area_um2,226081
trg_top_b2,core_area_um2,5.90935e+06
trg_top_b2,die_area_um2,5.96131e+06
trg_top_b2,excepted_endpoints,4148
trg_top_b2,exceptions,8
trg_top_b2,hold_slack_ns,0.117573
trg_top_b2,max_delays_ns,77.777
trg_top_b2,period_ns,9.259
trg_top_b2,power_mw,57.5391
trg_top_b2,setup_slack_ns,0.786513
trg_top_b2,synth_cells,10652
trg_top_b2,timed_endpoints,20859
trg_top_b2,wire_length_um,2.75657e+06
trg_top_b2_eco2,bench_cycles,81688
trg_top_b2_eco2,bench_idle_end_ns,98428
trg_top_b2_eco2,bench_idle_start_ns,394
trg_top_b2_eco2,bench_latency_cycles,8
trg_top_b2_eco2,bench_throughput_msps,108
trg_top_b2_eco2,bench_workload_end_ns,731530
trg_top_b2_eco2,bench_workload_start_ns,703744
trg_top_b2_eco2,cell_area_um2,226081
trg_top_b2_eco2,core_area_um2,5.90935e+06
trg_top_b2_eco2,die_area_um2,5.96131e+06
trg_top_b2_eco2,excepted_endpoints,4164
trg_top_b2_eco2,exceptions,8
trg_top_b2_eco2,hold_slack_ns,0.117573
trg_top_b2_eco2,max_delays_ns,77.777
trg_top_b2_eco2,period_ns,9.259
trg_top_b2_eco2,power_mw,57.6226
trg_top_b2_eco2,setup_slack_ns,0.46301
trg_top_b2_eco2,synth_cells,10705
trg_top_b2_eco2,timed_endpoints,20907
trg_top_b2_eco2,wire_length_um,2.77122e+06
trg_top_b2_eco3,bench_cycles,81688
trg_top_b2_eco3,bench_idle_end_ns,98428
trg_top_b2_eco3,bench_idle_start_ns,394
trg_top_b2_eco3,bench_latency_cycles,8
trg_top_b2_eco3,bench_throughput_msps,108
trg_top_b2_eco3,bench_workload_end_ns,731530
trg_top_b2_eco3,bench_workload_start_ns,703744
trg_top_b2_eco3,cell_area_um2,226081
trg_top_b2_eco3,core_area_um2,5.90935e+06
trg_top_b2_eco3,die_area_um2,5.96131e+06
trg_top_b2_eco3,excepted_endpoints,4164
trg_top_b2_eco3,exceptions,8
trg_top_b2_eco3,hold_slack_ns,0.117573
trg_top_b2_eco3,max_delays_ns,77.777
trg_top_b2_eco3,period_ns,9.259
trg_top_b2_eco3,power_mw,57.6254
trg_top_b2_eco3,setup_slack_ns,0.458727
trg_top_b2_eco3,synth_cells,10707
trg_top_b2_eco3,timed_endpoints,20899
trg_top_b2_eco3,wire_length_um,2.77217e+06
trg_top_b3,bench_cycles,81688
trg_top_b3,bench_idle_end_ns,98428
trg_top_b3,bench_idle_start_ns,394
trg_top_b3,bench_latency_cycles,8
trg_top_b3,bench_throughput_msps,108
trg_top_b3,bench_workload_end_ns,731530
trg_top_b3,bench_workload_start_ns,703744
trg_top_b3,cell_area_um2,214946
trg_top_b3,core_area_um2,4.94579e+06
trg_top_b3,die_area_um2,4.99875e+06
trg_top_b3,excepted_endpoints,4164
trg_top_b3,exceptions,8
trg_top_b3,hold_slack_ns,0.08526
trg_top_b3,max_delays_ns,77.777
trg_top_b3,period_ns,9.259
trg_top_b3,power_mw,56.243
trg_top_b3,setup_slack_ns,0.79064
trg_top_b3,synth_cells,10888
trg_top_b3,timed_endpoints,20897
trg_top_b3,wire_length_um,2.35902e+06
trg_top_eco1,bench_cycles,81688
trg_top_eco1,bench_idle_end_ns,98428
trg_top_eco1,bench_idle_start_ns,394
trg_top_eco1,bench_latency_cycles,8
trg_top_eco1,bench_throughput_msps,108
trg_top_eco1,bench_workload_end_ns,731530
trg_top_eco1,bench_workload_start_ns,703744
trg_top_eco1,cell_area_um2,205058
trg_top_eco1,core_area_um2,5.90935e+06
trg_top_eco1,die_area_um2,5.96131e+06
trg_top_eco1,excepted_endpoints,4148
trg_top_eco1,exceptions,8
trg_top_eco1,hold_slack_ns,0.11072
trg_top_eco1,max_delays_ns,77.777
trg_top_eco1,period_ns,9.259
trg_top_eco1,power_mw,57.2789
trg_top_eco1,setup_slack_ns,0.723802
trg_top_eco1,synth_cells,10652
trg_top_eco1,timed_endpoints,20857
trg_top_eco1,wire_length_um,2.71301e+06
trg_top_g125,bench_cycles,81688
trg_top_g125,bench_idle_end_ns,85044
trg_top_g125,bench_idle_start_ns,340
trg_top_g125,bench_latency_cycles,8
trg_top_g125,bench_throughput_msps,125
trg_top_g125,bench_workload_end_ns,632060
trg_top_g125,bench_workload_start_ns,608052
trg_top_g125,cell_area_um2,246758
trg_top_g125,core_area_um2,5.90935e+06
trg_top_g125,die_area_um2,5.96131e+06
trg_top_g125,excepted_endpoints,4174
trg_top_g125,exceptions,8
trg_top_g125,hold_slack_ns,0.102355
trg_top_g125,max_delays_ns,74
trg_top_g125,period_ns,8
trg_top_g125,power_mw,67.1297
trg_top_g125,setup_slack_ns,0.089239
trg_top_g125,synth_cells,12069
trg_top_g125,timed_endpoints,22854
trg_top_g125,wire_length_um,2.79154e+06
trg_top_g125_eco3,bench_cycles,81688
trg_top_g125_eco3,bench_idle_end_ns,85044
trg_top_g125_eco3,bench_idle_start_ns,340
trg_top_g125_eco3,bench_latency_cycles,8
trg_top_g125_eco3,bench_throughput_msps,125
trg_top_g125_eco3,bench_workload_end_ns,632060
trg_top_g125_eco3,bench_workload_start_ns,608052
trg_top_g125_eco3,cell_area_um2,246758
trg_top_g125_eco3,core_area_um2,5.90935e+06
trg_top_g125_eco3,die_area_um2,5.96131e+06
trg_top_g125_eco3,excepted_endpoints,4174
trg_top_g125_eco3,exceptions,8
trg_top_g125_eco3,hold_slack_ns,0.102355
trg_top_g125_eco3,max_delays_ns,74
trg_top_g125_eco3,period_ns,8
trg_top_g125_eco3,power_mw,67.1343
trg_top_g125_eco3,setup_slack_ns,0.089239
trg_top_g125_eco3,synth_cells,12003
trg_top_g125_eco3,timed_endpoints,22846
trg_top_g125_eco3,wire_length_um,2.79278e+06
