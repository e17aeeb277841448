name,figure,value
benitoite_edt,bench_lane_throughput,0.2832
benitoite_edt,bench_planner_latency,7
benitoite_edt,cell_area_um2,2.12984e+06
benitoite_edt,core_area_um2,5.83045e+06
benitoite_edt,die_area_um2,5.97118e+06
benitoite_edt,excepted_endpoints,0
benitoite_edt,exceptions,4
benitoite_edt,hold_slack_ns,0.036194
benitoite_edt,period_ns,8
benitoite_edt,power_mw,133.739
benitoite_edt,setup_slack_ns,0.802674
benitoite_edt,synth_cells,114358
benitoite_edt,timed_endpoints,79042
benitoite_edt,wire_length_um,8.46192e+06
benitoite_edt-rev12,bench_lane_throughput,0.2832
benitoite_edt-rev12,bench_planner_latency,7
benitoite_edt-rev12,cell_area_um2,2.13846e+06
benitoite_edt-rev12,core_area_um2,5.83045e+06
benitoite_edt-rev12,die_area_um2,5.97118e+06
benitoite_edt-rev12,excepted_endpoints,0
benitoite_edt-rev12,exceptions,4
benitoite_edt-rev12,hold_slack_ns,0.072128
benitoite_edt-rev12,period_ns,8
benitoite_edt-rev12,power_mw,134.462
benitoite_edt-rev12,setup_slack_ns,0.764143
benitoite_edt-rev12,synth_cells,114597
benitoite_edt-rev12,timed_endpoints,79094
benitoite_edt-rev12,wire_length_um,8.68794e+06
benitoite_edt_150,bench_lane_throughput,0.2832
benitoite_edt_150,bench_planner_latency,7
benitoite_edt_150,cell_area_um2,2.26299e+06
benitoite_edt_150,core_area_um2,5.83045e+06
benitoite_edt_150,die_area_um2,5.97118e+06
benitoite_edt_150,excepted_endpoints,0
benitoite_edt_150,exceptions,4
benitoite_edt_150,hold_slack_ns,0.090816
benitoite_edt_150,period_ns,6.667
benitoite_edt_150,power_mw,172.658
benitoite_edt_150,setup_slack_ns,0.244411
benitoite_edt_150,synth_cells,121746
benitoite_edt_150,timed_endpoints,83704
benitoite_edt_150,wire_length_um,9.06676e+06
