name,figure,value
beam_part,bench_snapshot_cycles,64
beam_part,cell_area_um2,556246
beam_part,core_area_um2,1.79359e+06
beam_part,die_area_um2,1.82439e+06
beam_part,excepted_endpoints,0
beam_part,exceptions,4
beam_part,hold_slack_ns,-0.214523
beam_part,period_ns,8.6956
beam_part,power_mw,20.1233
beam_part,setup_slack_ns,-0.002611
beam_part,wire_length_um,2.02945e+06
