name,figure,value
siarnaq_adr,bench_dropped_beats,0
siarnaq_adr,bench_ingest_msps,920
siarnaq_adr,bench_step_cycles,9
siarnaq_adr,bench_tile_cycles,1055
siarnaq_adr,cell_area_um2,475997
siarnaq_adr,core_area_um2,3.85387e+06
siarnaq_adr,die_area_um2,3.94191e+06
siarnaq_adr,excepted_endpoints,8174
siarnaq_adr,exceptions,16
siarnaq_adr,hold_slack_ns,0.093609
siarnaq_adr,max_delays_ns,8.695
siarnaq_adr,period_ns,8.695
siarnaq_adr,power_mw,52.5203
siarnaq_adr,setup_slack_ns,1.25631
siarnaq_adr,synth_cells,20057
siarnaq_adr,timed_endpoints,24871
siarnaq_adr,wire_length_um,1.67086e+06
