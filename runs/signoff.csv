name,figure,value
fayalite_cp,bench_hotbank_stray_dispatch_gap_edges,14
fayalite_cp,bench_hotbank_stray_host_stall_edges,7
fayalite_cp,bench_hotbank_stray_lookup_wait_edges,15
fayalite_cp,bench_hotbank_tasks_per_cycle,0.2158
fayalite_cp,bench_latency_lookup_alone_edges,14
fayalite_cp,bench_latency_lookup_in_bank_worst_excess_edges,0
fayalite_cp,bench_latency_lookup_in_bank_worst_link_edge,20
fayalite_cp,bench_sustained_end_ns,3739.3
fayalite_cp,bench_sustained_start_ns,739.3
fayalite_cp,bench_sustained_tasks_per_cycle,1
fayalite_cp,bench_tagpool_peak_tasks_in_flight,128
fayalite_cp,bench_virus_backlog_tasks,422.7
fayalite_cp,bench_virus_banks_per_cycle,4.44
fayalite_cp,bench_virus_busy_banks_per_cycle,6.44
fayalite_cp,bench_virus_completions_per_cycle,1
fayalite_cp,bench_virus_end_ns,4569.3
fayalite_cp,bench_virus_held_window_tasks,13
fayalite_cp,bench_virus_start_ns,1319.3
fayalite_cp,bench_virus_tasks_per_cycle,1
fayalite_cp,bench_virus_two_completion_cycles_pct,50
fayalite_cp,bench_virus_waiting_lookup_banks_per_cycle,2
fayalite_cp,cell_area_um2,14220
fayalite_cp,core_area_um2,29260.3
fayalite_cp,die_area_um2,30851.3
fayalite_cp,excepted_endpoints,8
fayalite_cp,exceptions,6
fayalite_cp,hold_slack_ns,0.003233
fayalite_cp,max_delays_ns,2.25
fayalite_cp,period_ns,1.25
fayalite_cp,power_mw,103.007
fayalite_cp,setup_slack_ns,0.121314
fayalite_cp,synth_cells,73027
fayalite_cp,timed_endpoints,74138
fayalite_cp,wire_length_um,951960
fayalite_cp_1ghz,bench_hotbank_stray_dispatch_gap_edges,14
fayalite_cp_1ghz,bench_hotbank_stray_host_stall_edges,7
fayalite_cp_1ghz,bench_hotbank_stray_lookup_wait_edges,15
fayalite_cp_1ghz,bench_hotbank_tasks_per_cycle,0.2151
fayalite_cp_1ghz,bench_latency_lookup_alone_edges,14
fayalite_cp_1ghz,bench_latency_lookup_in_bank_worst_excess_edges,0
fayalite_cp_1ghz,bench_latency_lookup_in_bank_worst_link_edge,20
fayalite_cp_1ghz,bench_sustained_end_ns,2991.4
fayalite_cp_1ghz,bench_sustained_start_ns,591.5
fayalite_cp_1ghz,bench_sustained_tasks_per_cycle,1
fayalite_cp_1ghz,bench_tagpool_peak_tasks_in_flight,128
fayalite_cp_1ghz,bench_virus_backlog_tasks,422.7
fayalite_cp_1ghz,bench_virus_banks_per_cycle,4.44
fayalite_cp_1ghz,bench_virus_busy_banks_per_cycle,6.44
fayalite_cp_1ghz,bench_virus_completions_per_cycle,1
fayalite_cp_1ghz,bench_virus_end_ns,3655.4
fayalite_cp_1ghz,bench_virus_held_window_tasks,13
fayalite_cp_1ghz,bench_virus_start_ns,1055.5
fayalite_cp_1ghz,bench_virus_tasks_per_cycle,1
fayalite_cp_1ghz,bench_virus_two_completion_cycles_pct,50
fayalite_cp_1ghz,bench_virus_waiting_lookup_banks_per_cycle,2
fayalite_cp_1ghz,cell_area_um2,14220
fayalite_cp_1ghz,core_area_um2,29260.3
fayalite_cp_1ghz,die_area_um2,30851.3
fayalite_cp_1ghz,excepted_endpoints,8
fayalite_cp_1ghz,exceptions,6
fayalite_cp_1ghz,hold_slack_ns,0.003233
fayalite_cp_1ghz,max_delays_ns,1
fayalite_cp_1ghz,period_ns,1
fayalite_cp_1ghz,power_mw,126.729
fayalite_cp_1ghz,setup_slack_ns,0.067738
fayalite_cp_1ghz,synth_cells,73027
fayalite_cp_1ghz,timed_endpoints,74138
fayalite_cp_1ghz,wire_length_um,951960
