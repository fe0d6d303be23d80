name,figure,value
beam_part,bench_snapshot_cycles,64
beam_part,cell_area_um2,566441
beam_part,core_area_um2,1.79359e+06
beam_part,die_area_um2,1.82439e+06
beam_part,excepted_endpoints,0
beam_part,exceptions,4
beam_part,hold_slack_ns,0.04202
beam_part,period_ns,8.6956
beam_part,power_mw,20.5043
beam_part,setup_slack_ns,0.202454
beam_part,synth_cells,33676
beam_part,timed_endpoints,12194
beam_part,wire_length_um,2.07247e+06
lambro_dbf,bench_snapshot_cycles,64
lambro_dbf,cell_area_um2,268796
lambro_dbf,core_area_um2,8.28678e+06
lambro_dbf,die_area_um2,8.41887e+06
lambro_dbf,excepted_endpoints,0
lambro_dbf,exceptions,6
lambro_dbf,hold_slack_ns,0.083897
lambro_dbf,period_ns,8.6956
lambro_dbf,power_mw,91.8851
lambro_dbf,setup_slack_ns,0.984141
lambro_dbf,synth_cells,10142
lambro_dbf,timed_endpoints,7912
lambro_dbf,wire_length_um,1.41575e+06
lambro_dbf_eco,bench_snapshot_cycles,64
lambro_dbf_eco,cell_area_um2,267183
lambro_dbf_eco,core_area_um2,8.28678e+06
lambro_dbf_eco,die_area_um2,8.41887e+06
lambro_dbf_eco,excepted_endpoints,0
lambro_dbf_eco,exceptions,6
lambro_dbf_eco,hold_slack_ns,0.083547
lambro_dbf_eco,period_ns,8.6956
lambro_dbf_eco,power_mw,90.5435
lambro_dbf_eco,setup_slack_ns,0.690473
lambro_dbf_eco,synth_cells,10265
lambro_dbf_eco,timed_endpoints,7912
lambro_dbf_eco,wire_length_um,1.41189e+06
