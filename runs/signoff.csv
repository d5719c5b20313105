name,figure,value
siarnaq_adr,bench_dropped_beats,0
siarnaq_adr,bench_ingest_msps,920
siarnaq_adr,bench_step_cycles,9
siarnaq_adr,bench_tile_cycles,1055
siarnaq_adr,cell_area_um2,475030
siarnaq_adr,core_area_um2,3.85387e+06
siarnaq_adr,die_area_um2,3.94191e+06
siarnaq_adr,excepted_endpoints,12243
siarnaq_adr,exceptions,15
siarnaq_adr,hold_slack_ns,0.089476
siarnaq_adr,max_delays_ns,8.695
siarnaq_adr,period_ns,8.695
siarnaq_adr,power_mw,51.3528
siarnaq_adr,setup_slack_ns,1.09023
siarnaq_adr,synth_cells,20057
siarnaq_adr,timed_endpoints,29554
siarnaq_adr,wire_length_um,1.66937e+06
siarnaq_adr-fast,bench_dropped_beats,0
siarnaq_adr-fast,bench_ingest_msps,1000
siarnaq_adr-fast,bench_selftest_cycles,10256
siarnaq_adr-fast,bench_step_cycles,9
siarnaq_adr-fast,bench_tile_cycles,1055
siarnaq_adr-fast,cell_area_um2,517251
siarnaq_adr-fast,core_area_um2,3.85387e+06
siarnaq_adr-fast,die_area_um2,3.94191e+06
siarnaq_adr-fast,excepted_endpoints,13416
siarnaq_adr-fast,exceptions,15
siarnaq_adr-fast,hold_slack_ns,0.085424
siarnaq_adr-fast,max_delays_ns,8
siarnaq_adr-fast,period_ns,8
siarnaq_adr-fast,power_mw,46.3059
siarnaq_adr-fast,setup_slack_ns,0.251934
siarnaq_adr-fast,synth_cells,18130
siarnaq_adr-fast,timed_endpoints,33319
siarnaq_adr-fast,wire_length_um,1.83706e+06
siarnaq_adr-fix,bench_dropped_beats,0
siarnaq_adr-fix,bench_ingest_msps,1000
siarnaq_adr-fix,bench_selftest_cycles,10256
siarnaq_adr-fix,bench_step_cycles,9
siarnaq_adr-fix,bench_tile_cycles,1055
siarnaq_adr-fix,cell_area_um2,527742
siarnaq_adr-fix,core_area_um2,3.85387e+06
siarnaq_adr-fix,die_area_um2,3.94191e+06
siarnaq_adr-fix,excepted_endpoints,13687
siarnaq_adr-fix,exceptions,16
siarnaq_adr-fix,hold_slack_ns,0.079945
siarnaq_adr-fix,max_delays_ns,12
siarnaq_adr-fix,period_ns,8
siarnaq_adr-fix,power_mw,47.5613
siarnaq_adr-fix,setup_slack_ns,0.226573
siarnaq_adr-fix,synth_cells,18510
siarnaq_adr-fix,timed_endpoints,33849
siarnaq_adr-fix,wire_length_um,1.88188e+06
siarnaq_adr-lowpower,bench_dropped_beats,0
siarnaq_adr-lowpower,bench_ingest_msps,920
siarnaq_adr-lowpower,bench_selftest_cycles,10256
siarnaq_adr-lowpower,bench_step_cycles,9
siarnaq_adr-lowpower,bench_tile_cycles,1055
siarnaq_adr-lowpower,cell_area_um2,524766
siarnaq_adr-lowpower,core_area_um2,3.85387e+06
siarnaq_adr-lowpower,die_area_um2,3.94191e+06
siarnaq_adr-lowpower,excepted_endpoints,13416
siarnaq_adr-lowpower,exceptions,15
siarnaq_adr-lowpower,hold_slack_ns,0.078268
siarnaq_adr-lowpower,max_delays_ns,8.695
siarnaq_adr-lowpower,period_ns,8.695
siarnaq_adr-lowpower,power_mw,42.5906
siarnaq_adr-lowpower,setup_slack_ns,0.814143
siarnaq_adr-lowpower,synth_cells,17883
siarnaq_adr-lowpower,timed_endpoints,33319
siarnaq_adr-lowpower,wire_length_um,1.83006e+06
siarnaq_adr-metalfix,bench_dropped_beats,0
siarnaq_adr-metalfix,bench_ingest_msps,920
siarnaq_adr-metalfix,bench_selftest_cycles,10256
siarnaq_adr-metalfix,bench_step_cycles,9
siarnaq_adr-metalfix,bench_tile_cycles,1055
siarnaq_adr-metalfix,cell_area_um2,532091
siarnaq_adr-metalfix,core_area_um2,3.85387e+06
siarnaq_adr-metalfix,die_area_um2,3.94191e+06
siarnaq_adr-metalfix,excepted_endpoints,13347
siarnaq_adr-metalfix,exceptions,15
siarnaq_adr-metalfix,hold_slack_ns,0.054607
siarnaq_adr-metalfix,max_delays_ns,8.695
siarnaq_adr-metalfix,period_ns,8.695
siarnaq_adr-metalfix,power_mw,56.7395
siarnaq_adr-metalfix,setup_slack_ns,0.343874
siarnaq_adr-metalfix,synth_cells,21290
siarnaq_adr-metalfix,timed_endpoints,33163
siarnaq_adr-metalfix,wire_length_um,1.9787e+06
siarnaq_adr-selftest,bench_dropped_beats,0
siarnaq_adr-selftest,bench_ingest_msps,920
siarnaq_adr-selftest,bench_selftest_cycles,10256
siarnaq_adr-selftest,bench_step_cycles,9
siarnaq_adr-selftest,bench_tile_cycles,1055
siarnaq_adr-selftest,cell_area_um2,515384
siarnaq_adr-selftest,core_area_um2,3.85387e+06
siarnaq_adr-selftest,die_area_um2,3.94191e+06
siarnaq_adr-selftest,excepted_endpoints,13365
siarnaq_adr-selftest,exceptions,15
siarnaq_adr-selftest,hold_slack_ns,0.054735
siarnaq_adr-selftest,max_delays_ns,8.695
siarnaq_adr-selftest,period_ns,8.695
siarnaq_adr-selftest,power_mw,54.6265
siarnaq_adr-selftest,setup_slack_ns,0.343924
siarnaq_adr-selftest,synth_cells,21267
siarnaq_adr-selftest,timed_endpoints,33182
siarnaq_adr-selftest,wire_length_um,1.92756e+06
siarnaq_adr-tapeout,bench_dropped_beats,0
siarnaq_adr-tapeout,bench_ingest_msps,920
siarnaq_adr-tapeout,bench_selftest_cycles,10256
siarnaq_adr-tapeout,bench_step_cycles,9
siarnaq_adr-tapeout,bench_tile_cycles,1055
siarnaq_adr-tapeout,cell_area_um2,532091
siarnaq_adr-tapeout,core_area_um2,3.85387e+06
siarnaq_adr-tapeout,die_area_um2,3.94191e+06
siarnaq_adr-tapeout,excepted_endpoints,13365
siarnaq_adr-tapeout,exceptions,15
siarnaq_adr-tapeout,hold_slack_ns,0.054607
siarnaq_adr-tapeout,max_delays_ns,8.695
siarnaq_adr-tapeout,period_ns,8.695
siarnaq_adr-tapeout,power_mw,56.7387
siarnaq_adr-tapeout,setup_slack_ns,0.343874
siarnaq_adr-tapeout,synth_cells,21282
siarnaq_adr-tapeout,timed_endpoints,33182
siarnaq_adr-tapeout,wire_length_um,1.97751e+06
