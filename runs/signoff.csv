name,figure,value
akola_hsp,bench_fill_lines_per_cycle,0.99
akola_hsp,bench_release_latency_bank0_cycles,8
akola_hsp,bench_release_latency_bank1_cycles,8
akola_hsp,bench_release_latency_bank2_cycles,8
akola_hsp,bench_release_latency_bank3_cycles,8
akola_hsp,bench_release_latency_cycles,8
akola_hsp,bench_release_latency_spread_cycles,0
akola_hsp,bench_release_lines_per_cycle,0.94
akola_hsp,bench_snoop_latency_bank0_cycles,9
akola_hsp,bench_snoop_latency_bank1_cycles,9
akola_hsp,bench_snoop_latency_bank2_cycles,9
akola_hsp,bench_snoop_latency_bank3_cycles,9
akola_hsp,bench_snoop_latency_cycles,9
akola_hsp,bench_snoop_latency_spread_cycles,0
akola_hsp,cell_area_um2,12211.1
akola_hsp,core_area_um2,166178
akola_hsp,die_area_um2,173038
akola_hsp,excepted_endpoints,0
akola_hsp,exceptions,4
akola_hsp,hold_slack_ns,-0.10278
akola_hsp,period_ns,0.889
akola_hsp,power_mw,326.909
akola_hsp,setup_slack_ns,-0.192367
akola_hsp,synth_cells,44657
akola_hsp,timed_endpoints,66608
akola_hsp,wire_length_um,1.89655e+06
hsp_bank,bench_fill_lines_per_cycle,1
hsp_bank,bench_release_latency_bank0_cycles,8
hsp_bank,bench_release_latency_bank1_cycles,8
hsp_bank,bench_release_latency_bank2_cycles,8
hsp_bank,bench_release_latency_bank3_cycles,8
hsp_bank,bench_release_latency_cycles,8
hsp_bank,bench_release_latency_spread_cycles,0
hsp_bank,bench_release_lines_per_cycle,0.965
hsp_bank,bench_snoop_latency_bank0_cycles,9
hsp_bank,bench_snoop_latency_bank1_cycles,9
hsp_bank,bench_snoop_latency_bank2_cycles,9
hsp_bank,bench_snoop_latency_bank3_cycles,9
hsp_bank,bench_snoop_latency_cycles,9
hsp_bank,bench_snoop_latency_spread_cycles,0
hsp_bank,cell_area_um2,6434.15
hsp_bank,core_area_um2,22536
hsp_bank,die_area_um2,23859.1
hsp_bank,excepted_endpoints,0
hsp_bank,exceptions,2
hsp_bank,hold_slack_ns,0.002439
hsp_bank,period_ns,0.889
hsp_bank,power_mw,57.4017
hsp_bank,setup_slack_ns,-0.000696
hsp_bank,synth_cells,32306
hsp_bank,timed_endpoints,32258
hsp_bank,wire_length_um,522136
