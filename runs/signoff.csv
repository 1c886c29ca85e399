name,figure,value
chip-B-planned,cell_area_um2,0
chip-B-planned,core_area_um2,43266.9
chip-B-planned,die_area_um2,43266.9
chip-B-planned,wire_length_um,0
chip-baseline,cell_area_um2,0
chip-baseline,core_area_um2,47298
chip-baseline,die_area_um2,47298
chip-baseline,wire_length_um,0
chip-planned,cell_area_um2,0
chip-planned,core_area_um2,47298
chip-planned,die_area_um2,47298
chip-planned,wire_length_um,0
chip-planned5,cell_area_um2,0
chip-planned5,core_area_um2,47298
chip-planned5,die_area_um2,47298
chip-planned5,wire_length_um,0
core-B-planned,cell_area_um2,2807.22
core-B-planned,core_area_um2,5747.32
core-B-planned,die_area_um2,5912.25
core-B-planned,excepted_endpoints,280
core-B-planned,exceptions,278
core-B-planned,hold_slack_ns,0.012429
core-B-planned,max_delays_ns,4.184
core-B-planned,period_ns,1.55
core-B-planned,power_mw,11.5555
core-B-planned,setup_slack_ns,0.00298
core-B-planned,synth_cells,21611
core-B-planned,timed_endpoints,2381
core-B-planned,wire_length_um,126147
core-baseline,cell_area_um2,2959.38
core-baseline,core_area_um2,5747.32
core-baseline,die_area_um2,5912.25
core-baseline,excepted_endpoints,4
core-baseline,exceptions,2
core-baseline,hold_slack_ns,0.009133
core-baseline,max_delays_ns,1.1
core-baseline,period_ns,1.1
core-baseline,power_mw,16.096
core-baseline,setup_slack_ns,-0.118078
core-baseline,synth_cells,21346
core-baseline,timed_endpoints,2267
core-baseline,wire_length_um,114951
core-planned,cell_area_um2,2967.79
core-planned,core_area_um2,5747.32
core-planned,die_area_um2,5912.25
core-planned,excepted_endpoints,166
core-planned,exceptions,164
core-planned,hold_slack_ns,0.012418
core-planned,max_delays_ns,1.505
core-planned,period_ns,1.1
core-planned,power_mw,16.0814
core-planned,setup_slack_ns,-0.130255
core-planned,synth_cells,21346
core-planned,timed_endpoints,2267
core-planned,wire_length_um,105006
core-planned5,cell_area_um2,2985.69
core-planned5,core_area_um2,5747.32
core-planned5,die_area_um2,5912.25
core-planned5,excepted_endpoints,166
core-planned5,exceptions,164
core-planned5,hold_slack_ns,0.010358
core-planned5,max_delays_ns,1.505
core-planned5,period_ns,1.1
core-planned5,power_mw,16.0895
core-planned5,setup_slack_ns,-0.122336
core-planned5,synth_cells,21346
core-planned5,timed_endpoints,2267
core-planned5,wire_length_um,105419
l2slice-B-planned,cell_area_um2,856.123
l2slice-B-planned,core_area_um2,3759.77
l2slice-B-planned,die_area_um2,3896.71
l2slice-B-planned,excepted_endpoints,2
l2slice-B-planned,exceptions,2
l2slice-B-planned,hold_slack_ns,0.013337
l2slice-B-planned,max_delays_ns,1.55
l2slice-B-planned,period_ns,3.1
l2slice-B-planned,setup_slack_ns,0.037737
l2slice-B-planned,synth_cells,5078
l2slice-B-planned,timed_endpoints,1613
l2slice-B-planned,wire_length_um,80666
l2slice-baseline,cell_area_um2,713.633
l2slice-baseline,core_area_um2,5747.32
l2slice-baseline,die_area_um2,5912.25
l2slice-baseline,excepted_endpoints,2
l2slice-baseline,exceptions,2
l2slice-baseline,hold_slack_ns,0.01276
l2slice-baseline,max_delays_ns,1.1
l2slice-baseline,period_ns,2.2
l2slice-baseline,power_mw,11.9251
l2slice-baseline,setup_slack_ns,0.034317
l2slice-baseline,synth_cells,4394
l2slice-baseline,timed_endpoints,1461
l2slice-baseline,wire_length_um,59370
l2slice-planned,cell_area_um2,729.627
l2slice-planned,core_area_um2,5747.32
l2slice-planned,die_area_um2,5912.25
l2slice-planned,excepted_endpoints,2
l2slice-planned,exceptions,2
l2slice-planned,hold_slack_ns,0.011836
l2slice-planned,max_delays_ns,1.1
l2slice-planned,period_ns,2.2
l2slice-planned,power_mw,11.9788
l2slice-planned,setup_slack_ns,0.022599
l2slice-planned,synth_cells,4394
l2slice-planned,timed_endpoints,1461
l2slice-planned,wire_length_um,58077.5
l2slice-planned5,cell_area_um2,728.781
l2slice-planned5,core_area_um2,5747.32
l2slice-planned5,die_area_um2,5912.25
l2slice-planned5,excepted_endpoints,2
l2slice-planned5,exceptions,2
l2slice-planned5,hold_slack_ns,0.015451
l2slice-planned5,max_delays_ns,1.1
l2slice-planned5,period_ns,2.2
l2slice-planned5,power_mw,11.9512
l2slice-planned5,setup_slack_ns,0.016777
l2slice-planned5,synth_cells,4394
l2slice-planned5,timed_endpoints,1461
l2slice-planned5,wire_length_um,57484.1
