name,figure,value
jfr_slice-base,bench_event_cycles,59
jfr_slice-base,bench_jet_latency_cycles,11
jfr_slice-base,cell_area_um2,2.64018e+06
jfr_slice-base,core_area_um2,5.57845e+06
jfr_slice-base,die_area_um2,5.68254e+06
jfr_slice-base,excepted_endpoints,6492
jfr_slice-base,exceptions,8
jfr_slice-base,hold_slack_ns,0.048669
jfr_slice-base,max_delays_ns,6.237
jfr_slice-base,multicycles,3
jfr_slice-base,period_ns,6.237
jfr_slice-base,power_mw,111.405
jfr_slice-base,setup_slack_ns,0.326087
jfr_slice-base,synth_cells,96612
jfr_slice-base,timed_endpoints,105348
jfr_slice-base,wire_length_um,1.08563e+07
jfr_slice-base-eco,bench_event_cycles,59
jfr_slice-base-eco,bench_jet_latency_cycles,11
jfr_slice-base-eco,cell_area_um2,2.64206e+06
jfr_slice-base-eco,core_area_um2,5.57845e+06
jfr_slice-base-eco,die_area_um2,5.68254e+06
jfr_slice-base-eco,excepted_endpoints,6502
jfr_slice-base-eco,exceptions,8
jfr_slice-base-eco,hold_slack_ns,0.04873
jfr_slice-base-eco,max_delays_ns,6.237
jfr_slice-base-eco,multicycles,3
jfr_slice-base-eco,period_ns,6.237
jfr_slice-base-eco,power_mw,111.357
jfr_slice-base-eco,setup_slack_ns,0.326088
jfr_slice-base-eco,synth_cells,96860
jfr_slice-base-eco,timed_endpoints,105362
jfr_slice-base-eco,wire_length_um,1.08817e+07
jfr_slice-base-metal,bench_event_cycles,59
jfr_slice-base-metal,bench_jet_latency_cycles,11
jfr_slice-base-metal,cell_area_um2,2.67844e+06
jfr_slice-base-metal,core_area_um2,5.57845e+06
jfr_slice-base-metal,die_area_um2,5.68254e+06
jfr_slice-base-metal,excepted_endpoints,6502
jfr_slice-base-metal,exceptions,8
jfr_slice-base-metal,hold_slack_ns,0.048668
jfr_slice-base-metal,max_delays_ns,6.237
jfr_slice-base-metal,multicycles,3
jfr_slice-base-metal,period_ns,6.237
jfr_slice-base-metal,power_mw,111.375
jfr_slice-base-metal,setup_slack_ns,0.326117
jfr_slice-base-metal,synth_cells,96414
jfr_slice-base-metal,timed_endpoints,105362
jfr_slice-base-metal,wire_length_um,1.09161e+07
jfr_slice-base-spare,bench_event_cycles,59
jfr_slice-base-spare,bench_jet_latency_cycles,11
jfr_slice-base-spare,cell_area_um2,2.67844e+06
jfr_slice-base-spare,core_area_um2,5.57845e+06
jfr_slice-base-spare,die_area_um2,5.68254e+06
jfr_slice-base-spare,excepted_endpoints,6502
jfr_slice-base-spare,exceptions,8
jfr_slice-base-spare,hold_slack_ns,0.048668
jfr_slice-base-spare,max_delays_ns,6.237
jfr_slice-base-spare,multicycles,3
jfr_slice-base-spare,period_ns,6.237
jfr_slice-base-spare,power_mw,111.37
jfr_slice-base-spare,setup_slack_ns,0.326118
jfr_slice-base-spare,synth_cells,96860
jfr_slice-base-spare,timed_endpoints,105362
jfr_slice-base-spare,wire_length_um,1.09121e+07
jfr_slice-pileup,bench_event_cycles,59
jfr_slice-pileup,bench_jet_latency_cycles,11
jfr_slice-pileup,cell_area_um2,2.87201e+06
jfr_slice-pileup,core_area_um2,5.57845e+06
jfr_slice-pileup,die_area_um2,5.68254e+06
jfr_slice-pileup,excepted_endpoints,6822
jfr_slice-pileup,exceptions,8
jfr_slice-pileup,hold_slack_ns,0.049663
jfr_slice-pileup,max_delays_ns,6.237
jfr_slice-pileup,multicycles,3
jfr_slice-pileup,period_ns,6.237
jfr_slice-pileup,power_mw,116.782
jfr_slice-pileup,setup_slack_ns,0.114759
jfr_slice-pileup,synth_cells,108367
jfr_slice-pileup,timed_endpoints,107032
jfr_slice-pileup,wire_length_um,1.20419e+07
jfr_slice-pileup-eco,bench_event_cycles,59
jfr_slice-pileup-eco,bench_jet_latency_cycles,11
jfr_slice-pileup-eco,cell_area_um2,2.87386e+06
jfr_slice-pileup-eco,core_area_um2,5.57845e+06
jfr_slice-pileup-eco,die_area_um2,5.68254e+06
jfr_slice-pileup-eco,excepted_endpoints,6832
jfr_slice-pileup-eco,exceptions,8
jfr_slice-pileup-eco,hold_slack_ns,0.050093
jfr_slice-pileup-eco,max_delays_ns,6.237
jfr_slice-pileup-eco,multicycles,3
jfr_slice-pileup-eco,period_ns,6.237
jfr_slice-pileup-eco,power_mw,116.641
jfr_slice-pileup-eco,setup_slack_ns,0.11476
jfr_slice-pileup-eco,synth_cells,107682
jfr_slice-pileup-eco,timed_endpoints,107046
jfr_slice-pileup-eco,wire_length_um,1.20612e+07
jfr_slice-pileup-metal,bench_event_cycles,59
jfr_slice-pileup-metal,bench_jet_latency_cycles,11
jfr_slice-pileup-metal,cell_area_um2,2.91023e+06
jfr_slice-pileup-metal,core_area_um2,5.57845e+06
jfr_slice-pileup-metal,die_area_um2,5.68254e+06
jfr_slice-pileup-metal,excepted_endpoints,6832
jfr_slice-pileup-metal,exceptions,8
jfr_slice-pileup-metal,hold_slack_ns,0.05007
jfr_slice-pileup-metal,max_delays_ns,6.237
jfr_slice-pileup-metal,multicycles,3
jfr_slice-pileup-metal,period_ns,6.237
jfr_slice-pileup-metal,power_mw,116.664
jfr_slice-pileup-metal,setup_slack_ns,0.115207
jfr_slice-pileup-metal,synth_cells,108720
jfr_slice-pileup-metal,timed_endpoints,107046
jfr_slice-pileup-metal,wire_length_um,1.21009e+07
jfr_slice-pileup-spare,bench_event_cycles,59
jfr_slice-pileup-spare,bench_jet_latency_cycles,11
jfr_slice-pileup-spare,cell_area_um2,2.91023e+06
jfr_slice-pileup-spare,core_area_um2,5.57845e+06
jfr_slice-pileup-spare,die_area_um2,5.68254e+06
jfr_slice-pileup-spare,excepted_endpoints,6832
jfr_slice-pileup-spare,exceptions,8
jfr_slice-pileup-spare,hold_slack_ns,0.050093
jfr_slice-pileup-spare,max_delays_ns,6.237
jfr_slice-pileup-spare,multicycles,3
jfr_slice-pileup-spare,period_ns,6.237
jfr_slice-pileup-spare,power_mw,116.661
jfr_slice-pileup-spare,setup_slack_ns,0.115207
jfr_slice-pileup-spare,synth_cells,107682
jfr_slice-pileup-spare,timed_endpoints,107046
jfr_slice-pileup-spare,wire_length_um,1.20973e+07
