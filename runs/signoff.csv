name,figure,value
ulsg,bench_first_beat_latency,26
ulsg,bench_fr1_prb_cycles,1090
ulsg,bench_sections_cycles,1193
ulsg,bench_symbol_cycles,1185
ulsg,cell_area_um2,18503.9
ulsg,core_area_um2,97161.1
ulsg,die_area_um2,99877.7
ulsg,die_aspect,1.12409
ulsg,excepted_endpoints,2939
ulsg,exceptions,19
ulsg,hold_slack_ns,0.009224
ulsg,max_delays_ns,21.6635
ulsg,period_ns,1
ulsg,power_mw,125.11
ulsg,setup_slack_ns,0.006055
ulsg,synth_cells,112932
ulsg,timed_endpoints,125223
ulsg,wire_length_um,1.67792e+06
