name,figure,value
siarnaq_adr,bench_dropped_beats,0
siarnaq_adr,bench_ingest_msps,920
siarnaq_adr,bench_step_cycles,9
siarnaq_adr,bench_tile_cycles,1055
siarnaq_adr,cell_area_um2,499414
siarnaq_adr,core_area_um2,3.85387e+06
siarnaq_adr,die_area_um2,3.94191e+06
siarnaq_adr,excepted_endpoints,8652
siarnaq_adr,exceptions,16
siarnaq_adr,hold_slack_ns,0.102243
siarnaq_adr,max_delays_ns,8.695
siarnaq_adr,period_ns,8.695
siarnaq_adr,power_mw,51.2322
siarnaq_adr,setup_slack_ns,0.968998
siarnaq_adr,synth_cells,20734
siarnaq_adr,timed_endpoints,26305
siarnaq_adr,wire_length_um,1.76789e+06
