name,figure,value
pgc_group,bench_drive_latency_cycles,5
pgc_group,bench_drive_latency_spread_cycles,0
pgc_group,bench_vector_gap_cycles,4
pgc_group,cell_area_um2,341016
pgc_group,core_area_um2,1.1106e+06
pgc_group,die_area_um2,1.12884e+06
pgc_group,excepted_endpoints,0
pgc_group,exceptions,1
pgc_group,hold_slack_ns,0.069528
pgc_group,period_ns,8.5
pgc_group,power_mw,6.72466
pgc_group,setup_slack_ns,0.796987
pgc_group,synth_cells,15763
pgc_group,timed_endpoints,22520
pgc_group,wire_length_um,1.31131e+06
pgc_group_133,bench_drive_latency_cycles,5
pgc_group_133,bench_drive_latency_spread_cycles,0
pgc_group_133,bench_vector_gap_cycles,4
pgc_group_133,cell_area_um2,345462
pgc_group_133,core_area_um2,1.1106e+06
pgc_group_133,die_area_um2,1.12884e+06
pgc_group_133,excepted_endpoints,0
pgc_group_133,exceptions,1
pgc_group_133,hold_slack_ns,0.060133
pgc_group_133,period_ns,7.5
pgc_group_133,power_mw,7.64579
pgc_group_133,setup_slack_ns,0.100426
pgc_group_133,synth_cells,15763
pgc_group_133,timed_endpoints,22520
pgc_group_133,wire_length_um,1.32217e+06
pgc_top,bench_drive_latency_cycles,5
pgc_top,bench_drive_latency_spread_cycles,0
pgc_top,bench_vector_gap_cycles,4
pgc_top,cell_area_um2,315198
pgc_top,core_area_um2,6.42314e+06
pgc_top,die_area_um2,6.4635e+06
pgc_top,die_aspect,1.28362
pgc_top,excepted_endpoints,400
pgc_top,exceptions,21
pgc_top,hold_slack_ns,0.068086
pgc_top,max_delays_ns,8.5
pgc_top,period_ns,8.5
pgc_top,power_mw,38.1666
pgc_top,setup_slack_ns,1.24757
pgc_top,synth_cells,10413
pgc_top,timed_endpoints,18965
pgc_top,wire_length_um,1.21165e+06
pgc_top_133,bench_drive_latency_cycles,5
pgc_top_133,bench_drive_latency_spread_cycles,0
pgc_top_133,bench_vector_gap_cycles,4
pgc_top_133,cell_area_um2,319329
pgc_top_133,core_area_um2,6.42314e+06
pgc_top_133,die_area_um2,6.4635e+06
pgc_top_133,die_aspect,1.28362
pgc_top_133,excepted_endpoints,400
pgc_top_133,exceptions,21
pgc_top_133,hold_slack_ns,0.06757
pgc_top_133,max_delays_ns,7.5
pgc_top_133,period_ns,7.5
pgc_top_133,power_mw,43.0661
pgc_top_133,setup_slack_ns,0.580062
pgc_top_133,synth_cells,10508
pgc_top_133,timed_endpoints,22211
pgc_top_133,wire_length_um,1.20675e+06
pgc_top_thermal_peak,bench_drive_latency_cycles,5
pgc_top_thermal_peak,bench_drive_latency_spread_cycles,0
pgc_top_thermal_peak,bench_vector_gap_cycles,4
pgc_top_thermal_peak,cell_area_um2,317540
pgc_top_thermal_peak,core_area_um2,6.42314e+06
pgc_top_thermal_peak,die_area_um2,6.4635e+06
pgc_top_thermal_peak,die_aspect,1.28362
pgc_top_thermal_peak,excepted_endpoints,400
pgc_top_thermal_peak,exceptions,21
pgc_top_thermal_peak,hold_slack_ns,0.068053
pgc_top_thermal_peak,max_delays_ns,8.5
pgc_top_thermal_peak,period_ns,8.5
pgc_top_thermal_peak,power_mw,38.2519
pgc_top_thermal_peak,setup_slack_ns,1.16559
pgc_top_thermal_peak,synth_cells,10508
pgc_top_thermal_peak,timed_endpoints,22211
pgc_top_thermal_peak,wire_length_um,1.22886e+06
