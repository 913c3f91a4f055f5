name,figure,value
urtica_ren,bench_recovery_cycles,30
urtica_ren,bench_rename_rate_pct,100
urtica_ren,bench_restore_cycles,4
urtica_ren,cell_area_um2,14572.9
urtica_ren,core_area_um2,33592.3
urtica_ren,die_area_um2,34721.4
urtica_ren,excepted_endpoints,428
urtica_ren,exceptions,18
urtica_ren,hold_slack_ns,0.006402
urtica_ren,max_delays_ns,7.25
urtica_ren,period_ns,1.25
urtica_ren,power_mw,106.177
urtica_ren,setup_slack_ns,0.007814
urtica_ren,synth_cells,108508
urtica_ren,timed_endpoints,40948
urtica_ren,wire_length_um,1.25158e+06
