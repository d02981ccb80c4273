name,figure,value
wola_carrier,bench_cycles,29878
wola_carrier,bench_workload_end_ns,238008
wola_carrier,bench_workload_start_ns,23457.8
wola_carrier,cell_area_um2,298133
wola_carrier,core_area_um2,892032
wola_carrier,die_area_um2,905262
wola_carrier,excepted_endpoints,3550
wola_carrier,exceptions,6
wola_carrier,hold_slack_ns,0.086694
wola_carrier,max_delays_ns,8
wola_carrier,period_ns,8.138
wola_carrier,power_mw,25.0419
wola_carrier,setup_slack_ns,0.67809
wola_carrier,synth_cells,18054
wola_carrier,timed_endpoints,17603
wola_carrier,wire_length_um,826512
wola_carrier_fx,bench_cycles,29878
wola_carrier_fx,bench_workload_end_ns,238008
wola_carrier_fx,bench_workload_start_ns,23457.8
wola_carrier_fx,cell_area_um2,291523
wola_carrier_fx,core_area_um2,892032
wola_carrier_fx,die_area_um2,905262
wola_carrier_fx,excepted_endpoints,3566
wola_carrier_fx,exceptions,6
wola_carrier_fx,hold_slack_ns,0.087039
wola_carrier_fx,max_delays_ns,8
wola_carrier_fx,period_ns,8.138
wola_carrier_fx,power_mw,21.4698
wola_carrier_fx,setup_slack_ns,0.296121
wola_carrier_fx,synth_cells,16532
wola_carrier_fx,timed_endpoints,17624
wola_carrier_fx,wire_length_um,812617
wola_carrier_lp,bench_cycles,29878
wola_carrier_lp,bench_workload_end_ns,238008
wola_carrier_lp,bench_workload_start_ns,23457.8
wola_carrier_lp,cell_area_um2,283358
wola_carrier_lp,core_area_um2,892032
wola_carrier_lp,die_area_um2,905262
wola_carrier_lp,excepted_endpoints,3566
wola_carrier_lp,exceptions,6
wola_carrier_lp,hold_slack_ns,0.086958
wola_carrier_lp,max_delays_ns,8
wola_carrier_lp,period_ns,8.138
wola_carrier_lp,power_mw,21.1034
wola_carrier_lp,setup_slack_ns,0.26585
wola_carrier_lp,synth_cells,16532
wola_carrier_lp,timed_endpoints,17624
wola_carrier_lp,wire_length_um,807113
wola_carrier_sp,bench_cycles,29878
wola_carrier_sp,bench_workload_end_ns,238008
wola_carrier_sp,bench_workload_start_ns,23457.8
wola_carrier_sp,cell_area_um2,291523
wola_carrier_sp,core_area_um2,892032
wola_carrier_sp,die_area_um2,905262
wola_carrier_sp,excepted_endpoints,3566
wola_carrier_sp,exceptions,6
wola_carrier_sp,hold_slack_ns,0.087039
wola_carrier_sp,max_delays_ns,8
wola_carrier_sp,period_ns,8.138
wola_carrier_sp,power_mw,21.4698
wola_carrier_sp,setup_slack_ns,0.296121
wola_carrier_sp,synth_cells,16532
wola_carrier_sp,timed_endpoints,17624
wola_carrier_sp,wire_length_um,812617
wola_top,bench_cycles,92319
wola_top,bench_idle_end_ns,386234
wola_top,bench_idle_start_ns,176037
wola_top,bench_latency_cycles,43
wola_top,bench_output_samples_per_cycle,1
wola_top,bench_workload_end_ns,751540
wola_top,bench_workload_start_ns,524596
wola_top,cell_area_um2,389615
wola_top,core_area_um2,5.15894e+06
wola_top,die_area_um2,5.21078e+06
wola_top,excepted_endpoints,5762
wola_top,exceptions,21
wola_top,hold_slack_ns,0.10286
wola_top,max_delays_ns,8.138
wola_top,period_ns,8.138
wola_top,power_mw,119.762
wola_top,setup_slack_ns,0.233204
wola_top,synth_cells,18802
wola_top,timed_endpoints,25622
wola_top,wire_length_um,2.51128e+06
wola_top_eco,bench_cycles,92319
wola_top_eco,bench_idle_end_ns,386234
wola_top_eco,bench_idle_start_ns,176037
wola_top_eco,bench_latency_cycles,43
wola_top_eco,bench_output_samples_per_cycle,1
wola_top_eco,bench_workload_end_ns,751540
wola_top_eco,bench_workload_start_ns,524596
wola_top_eco,cell_area_um2,393112
wola_top_eco,core_area_um2,5.15894e+06
wola_top_eco,die_area_um2,5.21078e+06
wola_top_eco,excepted_endpoints,5798
wola_top_eco,exceptions,21
wola_top_eco,hold_slack_ns,0.102807
wola_top_eco,max_delays_ns,8.138
wola_top_eco,period_ns,8.138
wola_top_eco,power_mw,119.807
wola_top_eco,setup_slack_ns,0.187045
wola_top_eco,synth_cells,18941
wola_top_eco,timed_endpoints,25787
wola_top_eco,wire_length_um,2.57622e+06
wola_top_fx,bench_cycles,92319
wola_top_fx,bench_idle_end_ns,386234
wola_top_fx,bench_idle_start_ns,176037
wola_top_fx,bench_latency_cycles,43
wola_top_fx,bench_output_samples_per_cycle,1
wola_top_fx,bench_workload_end_ns,751540
wola_top_fx,bench_workload_start_ns,524596
wola_top_fx,cell_area_um2,405936
wola_top_fx,core_area_um2,5.15894e+06
wola_top_fx,die_area_um2,5.21078e+06
wola_top_fx,excepted_endpoints,5708
wola_top_fx,exceptions,21
wola_top_fx,hold_slack_ns,0.120708
wola_top_fx,max_delays_ns,8.138
wola_top_fx,period_ns,8.138
wola_top_fx,power_mw,105.857
wola_top_fx,setup_slack_ns,0.181987
wola_top_fx,synth_cells,18961
wola_top_fx,timed_endpoints,25652
wola_top_fx,wire_length_um,2.60282e+06
wola_top_lp,bench_cycles,92319
wola_top_lp,bench_idle_end_ns,386234
wola_top_lp,bench_idle_start_ns,176037
wola_top_lp,bench_latency_cycles,43
wola_top_lp,bench_output_samples_per_cycle,1
wola_top_lp,bench_workload_end_ns,751540
wola_top_lp,bench_workload_start_ns,524596
wola_top_lp,cell_area_um2,393112
wola_top_lp,core_area_um2,5.15894e+06
wola_top_lp,die_area_um2,5.21078e+06
wola_top_lp,excepted_endpoints,5798
wola_top_lp,exceptions,21
wola_top_lp,hold_slack_ns,0.102807
wola_top_lp,max_delays_ns,8.138
wola_top_lp,period_ns,8.138
wola_top_lp,power_mw,104.009
wola_top_lp,setup_slack_ns,0.187045
wola_top_lp,synth_cells,18941
wola_top_lp,timed_endpoints,25787
wola_top_lp,wire_length_um,2.57622e+06
wola_top_sp,bench_cycles,92319
wola_top_sp,bench_idle_end_ns,386234
wola_top_sp,bench_idle_start_ns,176037
wola_top_sp,bench_latency_cycles,43
wola_top_sp,bench_output_samples_per_cycle,1
wola_top_sp,bench_workload_end_ns,751540
wola_top_sp,bench_workload_start_ns,524596
wola_top_sp,cell_area_um2,404542
wola_top_sp,core_area_um2,5.15894e+06
wola_top_sp,die_area_um2,5.21078e+06
wola_top_sp,excepted_endpoints,5798
wola_top_sp,exceptions,21
wola_top_sp,hold_slack_ns,0.102969
wola_top_sp,max_delays_ns,8.138
wola_top_sp,period_ns,8.138
wola_top_sp,power_mw,105.855
wola_top_sp,setup_slack_ns,0.16606
wola_top_sp,synth_cells,18941
wola_top_sp,timed_endpoints,25787
wola_top_sp,wire_length_um,2.58424e+06
