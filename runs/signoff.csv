name,figure,value
pluvialis_rts,bench_cycles,10559
pluvialis_rts,bench_issue_rate_pct,95.9
pluvialis_rts,bench_read_wait_max_ns,40
pluvialis_rts,bench_return_latency_max_ns,6.13
pluvialis_rts,bench_workload_end_ns,8591.2
pluvialis_rts,bench_workload_start_ns,1087.2
pluvialis_rts,cell_area_um2,13988.5
pluvialis_rts,core_area_um2,28962.9
pluvialis_rts,die_area_um2,29747.2
pluvialis_rts,excepted_endpoints,154
pluvialis_rts,exceptions,20
pluvialis_rts,hold_slack_ns,0.007081
pluvialis_rts,max_delays_ns,1.501
pluvialis_rts,period_ns,0.851
pluvialis_rts,power_mw,208.07
pluvialis_rts,setup_slack_ns,0.033322
pluvialis_rts,synth_cells,76873
pluvialis_rts,timed_endpoints,80992
pluvialis_rts,wire_length_um,725630
pluvialis_rts_eco,bench_cycles,10559
pluvialis_rts_eco,bench_issue_rate_pct,95.9
pluvialis_rts_eco,bench_read_wait_max_ns,36.6
pluvialis_rts_eco,bench_return_latency_max_ns,6.13
pluvialis_rts_eco,bench_workload_end_ns,8591.2
pluvialis_rts_eco,bench_workload_start_ns,1087.2
pluvialis_rts_eco,cell_area_um2,13992.7
pluvialis_rts_eco,core_area_um2,28962.9
pluvialis_rts_eco,die_area_um2,29747.2
pluvialis_rts_eco,excepted_endpoints,154
pluvialis_rts_eco,exceptions,20
pluvialis_rts_eco,hold_slack_ns,0.007081
pluvialis_rts_eco,max_delays_ns,1.501
pluvialis_rts_eco,period_ns,0.851
pluvialis_rts_eco,power_mw,207.981
pluvialis_rts_eco,setup_slack_ns,0.033324
pluvialis_rts_eco,synth_cells,77967
pluvialis_rts_eco,timed_endpoints,80992
pluvialis_rts_eco,wire_length_um,726020
pluvialis_rts_g1250,bench_cycles,11230
pluvialis_rts_g1250,bench_issue_rate_pct,95.8
pluvialis_rts_g1250,bench_read_wait_max_ns,40.8
pluvialis_rts_g1250,bench_return_latency_max_ns,5.862
pluvialis_rts_g1250,bench_workload_end_ns,8589.3
pluvialis_rts_g1250,bench_workload_start_ns,1085.3
pluvialis_rts_g1250,cell_area_um2,14082.2
pluvialis_rts_g1250,core_area_um2,28962.9
pluvialis_rts_g1250,die_area_um2,29747.2
pluvialis_rts_g1250,excepted_endpoints,154
pluvialis_rts_g1250,exceptions,20
pluvialis_rts_g1250,hold_slack_ns,0.008421
pluvialis_rts_g1250,max_delays_ns,1.4
pluvialis_rts_g1250,period_ns,0.8
pluvialis_rts_g1250,power_mw,216.631
pluvialis_rts_g1250,setup_slack_ns,0.024187
pluvialis_rts_g1250,synth_cells,77497
pluvialis_rts_g1250,timed_endpoints,80992
pluvialis_rts_g1250,wire_length_um,742146
pluvialis_rts_r21_g1175,bench_cycles,10559
pluvialis_rts_r21_g1175,bench_issue_rate_pct,95.9
pluvialis_rts_r21_g1175,bench_read_wait_max_ns,36.6
pluvialis_rts_r21_g1175,bench_return_latency_max_ns,6.13
pluvialis_rts_r21_g1175,bench_workload_end_ns,8591.2
pluvialis_rts_r21_g1175,bench_workload_start_ns,1087.2
pluvialis_rts_r21_g1175,cell_area_um2,15098.7
pluvialis_rts_r21_g1175,core_area_um2,28962.9
pluvialis_rts_r21_g1175,die_area_um2,29747.2
pluvialis_rts_r21_g1175,excepted_endpoints,154
pluvialis_rts_r21_g1175,exceptions,20
pluvialis_rts_r21_g1175,hold_slack_ns,0.009607
pluvialis_rts_r21_g1175,max_delays_ns,1.501
pluvialis_rts_r21_g1175,period_ns,0.851
pluvialis_rts_r21_g1175,power_mw,210.678
pluvialis_rts_r21_g1175,setup_slack_ns,0.067122
pluvialis_rts_r21_g1175,synth_cells,77497
pluvialis_rts_r21_g1175,timed_endpoints,80992
pluvialis_rts_r21_g1175,wire_length_um,752034
pluvialis_rts_r21_g1250,bench_cycles,11230
pluvialis_rts_r21_g1250,bench_issue_rate_pct,95.8
pluvialis_rts_r21_g1250,bench_read_wait_max_ns,40.8
pluvialis_rts_r21_g1250,bench_return_latency_max_ns,5.862
pluvialis_rts_r21_g1250,bench_workload_end_ns,8589.3
pluvialis_rts_r21_g1250,bench_workload_start_ns,1085.3
pluvialis_rts_r21_g1250,cell_area_um2,15098.7
pluvialis_rts_r21_g1250,core_area_um2,28962.9
pluvialis_rts_r21_g1250,die_area_um2,29747.2
pluvialis_rts_r21_g1250,excepted_endpoints,154
pluvialis_rts_r21_g1250,exceptions,20
pluvialis_rts_r21_g1250,hold_slack_ns,0.009607
pluvialis_rts_r21_g1250,max_delays_ns,1.4
pluvialis_rts_r21_g1250,period_ns,0.8
pluvialis_rts_r21_g1250,power_mw,219.503
pluvialis_rts_r21_g1250,setup_slack_ns,0.067122
pluvialis_rts_r21_g1250,synth_cells,77497
pluvialis_rts_r21_g1250,timed_endpoints,80992
pluvialis_rts_r21_g1250,wire_length_um,752034
pluvialis_rts_r21_spare_eco,bench_cycles,11230
pluvialis_rts_r21_spare_eco,bench_issue_rate_pct,95.8
pluvialis_rts_r21_spare_eco,bench_read_wait_max_ns,40.8
pluvialis_rts_r21_spare_eco,bench_return_latency_max_ns,5.862
pluvialis_rts_r21_spare_eco,bench_workload_end_ns,8589.3
pluvialis_rts_r21_spare_eco,bench_workload_start_ns,1085.3
pluvialis_rts_r21_spare_eco,cell_area_um2,15098.7
pluvialis_rts_r21_spare_eco,core_area_um2,28962.9
pluvialis_rts_r21_spare_eco,die_area_um2,29747.2
pluvialis_rts_r21_spare_eco,excepted_endpoints,154
pluvialis_rts_r21_spare_eco,exceptions,20
pluvialis_rts_r21_spare_eco,hold_slack_ns,0.009609
pluvialis_rts_r21_spare_eco,max_delays_ns,1.4
pluvialis_rts_r21_spare_eco,period_ns,0.8
pluvialis_rts_r21_spare_eco,power_mw,219.509
pluvialis_rts_r21_spare_eco,setup_slack_ns,0.067122
pluvialis_rts_r21_spare_eco,synth_cells,77497
pluvialis_rts_r21_spare_eco,timed_endpoints,80994
pluvialis_rts_r21_spare_eco,wire_length_um,752156
pluvialis_rts_r22_g1175,bench_cycles,10559
pluvialis_rts_r22_g1175,bench_issue_rate_pct,95.9
pluvialis_rts_r22_g1175,bench_read_wait_max_ns,36.6
pluvialis_rts_r22_g1175,bench_return_latency_max_ns,6.13
pluvialis_rts_r22_g1175,bench_workload_end_ns,8591.2
pluvialis_rts_r22_g1175,bench_workload_start_ns,1087.2
pluvialis_rts_r22_g1175,cell_area_um2,14945.9
pluvialis_rts_r22_g1175,core_area_um2,28962.9
pluvialis_rts_r22_g1175,die_area_um2,29747.2
pluvialis_rts_r22_g1175,excepted_endpoints,150
pluvialis_rts_r22_g1175,exceptions,20
pluvialis_rts_r22_g1175,hold_slack_ns,0.007442
pluvialis_rts_r22_g1175,max_delays_ns,1.501
pluvialis_rts_r22_g1175,period_ns,0.851
pluvialis_rts_r22_g1175,power_mw,210.625
pluvialis_rts_r22_g1175,setup_slack_ns,0.067324
pluvialis_rts_r22_g1175,synth_cells,77437
pluvialis_rts_r22_g1175,timed_endpoints,81058
pluvialis_rts_r22_g1175,wire_length_um,731078
pluvialis_rts_r22_g1250,bench_cycles,11230
pluvialis_rts_r22_g1250,bench_issue_rate_pct,95.8
pluvialis_rts_r22_g1250,bench_read_wait_max_ns,40.8
pluvialis_rts_r22_g1250,bench_return_latency_max_ns,5.862
pluvialis_rts_r22_g1250,bench_workload_end_ns,8589.3
pluvialis_rts_r22_g1250,bench_workload_start_ns,1085.3
pluvialis_rts_r22_g1250,cell_area_um2,14945.9
pluvialis_rts_r22_g1250,core_area_um2,28962.9
pluvialis_rts_r22_g1250,die_area_um2,29747.2
pluvialis_rts_r22_g1250,excepted_endpoints,150
pluvialis_rts_r22_g1250,exceptions,20
pluvialis_rts_r22_g1250,hold_slack_ns,0.007442
pluvialis_rts_r22_g1250,max_delays_ns,1.4
pluvialis_rts_r22_g1250,period_ns,0.8
pluvialis_rts_r22_g1250,power_mw,219.442
pluvialis_rts_r22_g1250,setup_slack_ns,0.067324
pluvialis_rts_r22_g1250,synth_cells,77437
pluvialis_rts_r22_g1250,timed_endpoints,81058
pluvialis_rts_r22_g1250,wire_length_um,731078
