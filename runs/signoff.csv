name,figure,value
conch_demod,bench_cycles,20958
conch_demod,bench_symbols_per_kcycle,999
conch_demod,cell_area_um2,549671
conch_demod,core_area_um2,2.36888e+06
conch_demod,die_area_um2,2.43962e+06
conch_demod,die_aspect_ratio,2
conch_demod,excepted_endpoints,5084
conch_demod,exceptions,12
conch_demod,hold_slack_ns,0.079861
conch_demod,max_delays_ns,12
conch_demod,period_ns,12.121
conch_demod,power_mw,161.408
conch_demod,setup_slack_ns,0.164069
conch_demod,synth_cells,65066
conch_demod,timed_endpoints,29633
conch_demod,wire_length_um,1.94819e+06
conch_demod-clock,bench_cycles,20976
conch_demod-clock,bench_symbols_per_kcycle,999
conch_demod-clock,cell_area_um2,552816
conch_demod-clock,core_area_um2,2.36888e+06
conch_demod-clock,die_area_um2,2.43962e+06
conch_demod-clock,die_aspect_ratio,2
conch_demod-clock,excepted_endpoints,5200
conch_demod-clock,exceptions,12
conch_demod-clock,hold_slack_ns,0.091593
conch_demod-clock,max_delays_ns,12
conch_demod-clock,period_ns,12.121
conch_demod-clock,power_mw,160.606
conch_demod-clock,setup_slack_ns,0.145986
conch_demod-clock,synth_cells,65539
conch_demod-clock,timed_endpoints,29948
conch_demod-clock,wire_length_um,1.99269e+06
conch_demod-lock,bench_cycles,20976
conch_demod-lock,bench_symbols_per_kcycle,999
conch_demod-lock,cell_area_um2,555510
conch_demod-lock,core_area_um2,2.36888e+06
conch_demod-lock,die_area_um2,2.43962e+06
conch_demod-lock,die_aspect_ratio,2
conch_demod-lock,excepted_endpoints,5200
conch_demod-lock,exceptions,12
conch_demod-lock,hold_slack_ns,0.081935
conch_demod-lock,max_delays_ns,12
conch_demod-lock,period_ns,12.121
conch_demod-lock,power_mw,162.036
conch_demod-lock,setup_slack_ns,0.162915
conch_demod-lock,synth_cells,65539
conch_demod-lock,timed_endpoints,29948
conch_demod-lock,wire_length_um,1.99242e+06
conch_demod-mend,bench_cycles,20976
conch_demod-mend,bench_symbols_per_kcycle,999
conch_demod-mend,cell_area_um2,548441
conch_demod-mend,core_area_um2,2.36888e+06
conch_demod-mend,die_area_um2,2.43962e+06
conch_demod-mend,die_aspect_ratio,2
conch_demod-mend,excepted_endpoints,5204
conch_demod-mend,exceptions,12
conch_demod-mend,hold_slack_ns,0.083191
conch_demod-mend,max_delays_ns,12
conch_demod-mend,period_ns,12.121
conch_demod-mend,power_mw,159.595
conch_demod-mend,setup_slack_ns,0.422292
conch_demod-mend,synth_cells,65623
conch_demod-mend,timed_endpoints,29962
conch_demod-mend,wire_length_um,1.91985e+06
conch_demod-power,bench_cycles,20976
conch_demod-power,bench_symbols_per_kcycle,999
conch_demod-power,cell_area_um2,536429
conch_demod-power,core_area_um2,2.36888e+06
conch_demod-power,die_area_um2,2.43962e+06
conch_demod-power,die_aspect_ratio,2
conch_demod-power,excepted_endpoints,5200
conch_demod-power,exceptions,12
conch_demod-power,hold_slack_ns,0.092058
conch_demod-power,max_delays_ns,12
conch_demod-power,period_ns,12.121
conch_demod-power,power_mw,158.705
conch_demod-power,setup_slack_ns,0.167693
conch_demod-power,synth_cells,65539
conch_demod-power,timed_endpoints,29948
conch_demod-power,wire_length_um,1.99529e+06
