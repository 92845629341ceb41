name,figure,value
qpx_engine,bench_alt_bank_rate_pct,100
qpx_engine,bench_full_end_ns,17077
qpx_engine,bench_full_start_ns,14975
qpx_engine,bench_idle_end_ns,19213
qpx_engine,bench_idle_start_ns,17114
qpx_engine,bench_latency_cycles,7
qpx_engine,bench_same_bank_burst,14
qpx_engine,cell_area_um2,11601.1
qpx_engine,core_area_um2,39436.1
qpx_engine,die_area_um2,40301.3
qpx_engine,excepted_endpoints,4720
qpx_engine,exceptions,18
qpx_engine,hold_slack_ns,0.007637
qpx_engine,max_delays_ns,1.176
qpx_engine,period_ns,1.176
qpx_engine,power_mw,94.002
qpx_engine,setup_slack_ns,0.098622
qpx_engine,synth_cells,47660
qpx_engine,timed_endpoints,70372
qpx_engine,wire_length_um,817455
qpx_engine_eco1,bench_alt_bank_rate_pct,100
qpx_engine_eco1,bench_full_end_ns,17077
qpx_engine_eco1,bench_full_start_ns,14975
qpx_engine_eco1,bench_idle_end_ns,19213
qpx_engine_eco1,bench_idle_start_ns,17114
qpx_engine_eco1,bench_latency_cycles,7
qpx_engine_eco1,bench_same_bank_burst,14
qpx_engine_eco1,cell_area_um2,11601.9
qpx_engine_eco1,core_area_um2,39436.1
qpx_engine_eco1,die_area_um2,40301.3
qpx_engine_eco1,excepted_endpoints,4720
qpx_engine_eco1,exceptions,18
qpx_engine_eco1,hold_slack_ns,0.007637
qpx_engine_eco1,max_delays_ns,1.176
qpx_engine_eco1,period_ns,1.176
qpx_engine_eco1,power_mw,93.9997
qpx_engine_eco1,setup_slack_ns,0.098622
qpx_engine_eco1,synth_cells,47490
qpx_engine_eco1,timed_endpoints,70372
qpx_engine_eco1,wire_length_um,817517
qpx_engine_r12,bench_alt_bank_rate_pct,100
qpx_engine_r12,bench_full_end_ns,17077
qpx_engine_r12,bench_full_start_ns,14975
qpx_engine_r12,bench_idle_end_ns,19213
qpx_engine_r12,bench_idle_start_ns,17114
qpx_engine_r12,bench_latency_cycles,7
qpx_engine_r12,bench_same_bank_burst,14
qpx_engine_r12,cell_area_um2,11198.4
qpx_engine_r12,core_area_um2,39436.1
qpx_engine_r12,die_area_um2,40301.3
qpx_engine_r12,excepted_endpoints,4790
qpx_engine_r12,exceptions,18
qpx_engine_r12,hold_slack_ns,0.008283
qpx_engine_r12,max_delays_ns,1.176
qpx_engine_r12,period_ns,1.176
qpx_engine_r12,power_mw,89.944
qpx_engine_r12,setup_slack_ns,0.043386
qpx_engine_r12,standard_cell_power_mw,30.4948
qpx_engine_r12,synth_cells,47490
qpx_engine_r12,timed_endpoints,70498
qpx_engine_r12,wire_length_um,684657
qpx_engine_r13,bench_alt_bank_rate_pct,100
qpx_engine_r13,bench_full_end_ns,17077
qpx_engine_r13,bench_full_start_ns,14975
qpx_engine_r13,bench_idle_end_ns,19213
qpx_engine_r13,bench_idle_start_ns,17114
qpx_engine_r13,bench_latency_cycles,7
qpx_engine_r13,bench_same_bank_burst,14
qpx_engine_r13,cell_area_um2,11466
qpx_engine_r13,core_area_um2,39436.1
qpx_engine_r13,die_area_um2,40301.3
qpx_engine_r13,excepted_endpoints,4790
qpx_engine_r13,exceptions,18
qpx_engine_r13,hold_slack_ns,0.008903
qpx_engine_r13,max_delays_ns,1.176
qpx_engine_r13,period_ns,1.176
qpx_engine_r13,power_mw,89.9474
qpx_engine_r13,setup_slack_ns,0.043385
qpx_engine_r13,standard_cell_power_mw,30.4982
qpx_engine_r13,synth_cells,47490
qpx_engine_r13,timed_endpoints,70498
qpx_engine_r13,wire_length_um,685992
qpx_engine_r14,bench_alt_bank_rate_pct,100
qpx_engine_r14,bench_full_end_ns,17077
qpx_engine_r14,bench_full_start_ns,14975
qpx_engine_r14,bench_idle_end_ns,19213
qpx_engine_r14,bench_idle_start_ns,17114
qpx_engine_r14,bench_latency_cycles,7
qpx_engine_r14,bench_same_bank_burst,14
qpx_engine_r14,cell_area_um2,11466
qpx_engine_r14,core_area_um2,39436.1
qpx_engine_r14,die_area_um2,40301.3
qpx_engine_r14,excepted_endpoints,4791
qpx_engine_r14,exceptions,18
qpx_engine_r14,hold_slack_ns,0.008743
qpx_engine_r14,max_delays_ns,1.176
qpx_engine_r14,period_ns,1.176
qpx_engine_r14,power_mw,89.9478
qpx_engine_r14,setup_slack_ns,0.043385
qpx_engine_r14,standard_cell_power_mw,30.4987
qpx_engine_r14,synth_cells,47667
qpx_engine_r14,timed_endpoints,70502
qpx_engine_r14,wire_length_um,686264
qpx_engine_r15,bench_alt_bank_rate_pct,100
qpx_engine_r15,bench_full_end_ns,16796
qpx_engine_r15,bench_full_start_ns,14695
qpx_engine_r15,bench_idle_end_ns,18927
qpx_engine_r15,bench_idle_start_ns,16828
qpx_engine_r15,bench_latency_cycles,7
qpx_engine_r15,bench_same_bank_burst,14
qpx_engine_r15,cell_area_um2,11434.8
qpx_engine_r15,core_area_um2,39436.1
qpx_engine_r15,die_area_um2,40301.3
qpx_engine_r15,excepted_endpoints,4720
qpx_engine_r15,exceptions,18
qpx_engine_r15,hold_slack_ns,0.010401
qpx_engine_r15,max_delays_ns,1
qpx_engine_r15,period_ns,1
qpx_engine_r15,power_mw,108.14
qpx_engine_r15,setup_slack_ns,0.0248
qpx_engine_r15,standard_cell_power_mw,38.1829
qpx_engine_r15,synth_cells,47181
qpx_engine_r15,timed_endpoints,70831
qpx_engine_r15,wire_length_um,781794
qpx_engine_r16,bench_alt_bank_rate_pct,100
qpx_engine_r16,bench_full_end_ns,16796
qpx_engine_r16,bench_full_start_ns,14695
qpx_engine_r16,bench_idle_end_ns,18927
qpx_engine_r16,bench_idle_start_ns,16828
qpx_engine_r16,bench_latency_cycles,7
qpx_engine_r16,bench_same_bank_burst,14
qpx_engine_r16,cell_area_um2,11418.7
qpx_engine_r16,core_area_um2,39436.1
qpx_engine_r16,die_area_um2,40301.3
qpx_engine_r16,excepted_endpoints,4720
qpx_engine_r16,exceptions,18
qpx_engine_r16,hold_slack_ns,0.008862
qpx_engine_r16,max_delays_ns,1
qpx_engine_r16,period_ns,1
qpx_engine_r16,power_mw,97.5755
qpx_engine_r16,setup_slack_ns,0.012059
qpx_engine_r16,standard_cell_power_mw,38.9875
qpx_engine_r16,synth_cells,46946
qpx_engine_r16,timed_endpoints,70759
qpx_engine_r16,wire_length_um,757958
qpx_engine_r17,bench_alt_bank_rate_pct,100
qpx_engine_r17,bench_full_end_ns,16796
qpx_engine_r17,bench_full_start_ns,14695
qpx_engine_r17,bench_idle_end_ns,18927
qpx_engine_r17,bench_idle_start_ns,16828
qpx_engine_r17,bench_latency_cycles,7
qpx_engine_r17,bench_same_bank_burst,14
qpx_engine_r17,cell_area_um2,11502.3
qpx_engine_r17,core_area_um2,39438.3
qpx_engine_r17,die_area_um2,40310.8
qpx_engine_r17,excepted_endpoints,4724
qpx_engine_r17,exceptions,18
qpx_engine_r17,hold_slack_ns,0.007176
qpx_engine_r17,max_delays_ns,1
qpx_engine_r17,period_ns,1
qpx_engine_r17,power_mw,96.7426
qpx_engine_r17,setup_slack_ns,0.027652
qpx_engine_r17,standard_cell_power_mw,38.0445
qpx_engine_r17,synth_cells,46790
qpx_engine_r17,timed_endpoints,70761
qpx_engine_r17,wire_length_um,767321
qpx_engine_r18,bench_alt_bank_rate_pct,100
qpx_engine_r18,bench_full_end_ns,16796
qpx_engine_r18,bench_full_start_ns,14695
qpx_engine_r18,bench_idle_end_ns,18927
qpx_engine_r18,bench_idle_start_ns,16828
qpx_engine_r18,bench_latency_cycles,7
qpx_engine_r18,bench_same_bank_burst,14
qpx_engine_r18,cell_area_um2,11380.8
qpx_engine_r18,core_area_um2,39438.3
qpx_engine_r18,die_area_um2,40310.8
qpx_engine_r18,excepted_endpoints,4720
qpx_engine_r18,exceptions,18
qpx_engine_r18,hold_slack_ns,0.007542
qpx_engine_r18,max_delays_ns,1
qpx_engine_r18,period_ns,1
qpx_engine_r18,power_mw,95.8874
qpx_engine_r18,setup_slack_ns,0.020796
qpx_engine_r18,standard_cell_power_mw,37.1809
qpx_engine_r18,synth_cells,49301
qpx_engine_r18,timed_endpoints,70897
qpx_engine_r18,wire_length_um,775037
qpx_engine_r19,bench_alt_bank_rate_pct,100
qpx_engine_r19,bench_full_end_ns,17077
qpx_engine_r19,bench_full_start_ns,14975
qpx_engine_r19,bench_idle_end_ns,19213
qpx_engine_r19,bench_idle_start_ns,17114
qpx_engine_r19,bench_latency_cycles,7
qpx_engine_r19,bench_same_bank_burst,14
qpx_engine_r19,cell_area_um2,11483.2
qpx_engine_r19,core_area_um2,39436.1
qpx_engine_r19,die_area_um2,40301.3
qpx_engine_r19,excepted_endpoints,4765
qpx_engine_r19,exceptions,18
qpx_engine_r19,hold_slack_ns,0.010406
qpx_engine_r19,max_delays_ns,1.176
qpx_engine_r19,period_ns,1.176
qpx_engine_r19,power_mw,90.4176
qpx_engine_r19,setup_slack_ns,0.025062
qpx_engine_r19,synth_cells,48687
qpx_engine_r19,timed_endpoints,70614
qpx_engine_r19,wire_length_um,715962
