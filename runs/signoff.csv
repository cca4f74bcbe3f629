name,figure,value
jfr_slice-base,bench_event_cycles,59
jfr_slice-base,bench_jet_latency_cycles,11
jfr_slice-base,cell_area_um2,2.59646e+06
jfr_slice-base,core_area_um2,5.57845e+06
jfr_slice-base,die_area_um2,5.68254e+06
jfr_slice-base,hold_slack_ns,0.045611
jfr_slice-base,period_ns,6.237
jfr_slice-base,power_mw,107.03
jfr_slice-base,setup_slack_ns,0.041538
jfr_slice-base,synth_cells,96612
jfr_slice-base,wire_length_um,1.12469e+07
