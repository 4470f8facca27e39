name,figure,value
ulsg,bench_first_beat_latency,26
ulsg,bench_fr1_prb_cycles,1091
ulsg,bench_sections_cycles,1193
ulsg,bench_symbol_cycles,1185
ulsg,cell_area_um2,16097.9
ulsg,core_area_um2,97161.1
ulsg,die_area_um2,99877.7
ulsg,die_aspect,1.12409
ulsg,excepted_endpoints,2883
ulsg,exceptions,19
ulsg,hold_slack_ns,0.008389
ulsg,max_delays_ns,21.6635
ulsg,period_ns,1
ulsg,power_mw,122.226
ulsg,setup_slack_ns,0.001762
ulsg,synth_cells,112665
ulsg,timed_endpoints,124662
ulsg,wire_length_um,1.55691e+06
