name,figure,value
auriga_sch,bench_mevents_per_s,1190.6
auriga_sch,cell_area_um2,6208.47
auriga_sch,core_area_um2,65068.6
auriga_sch,die_area_um2,66243.3
auriga_sch,excepted_endpoints,4
auriga_sch,exceptions,3
auriga_sch,hold_slack_ns,0.009136
auriga_sch,max_delays_ns,1.1198
auriga_sch,outline_aspect,2.0003
auriga_sch,period_ns,1.1198
auriga_sch,power_mw,342.644
auriga_sch,setup_slack_ns,0.004706
auriga_sch,synth_cells,25317
auriga_sch,timed_endpoints,29100
auriga_sch,wire_length_um,828520
auriga_sch-950,bench_mevents_per_s,1266.6
auriga_sch-950,cell_area_um2,6111.38
auriga_sch-950,core_area_um2,65068.6
auriga_sch-950,die_area_um2,66243.3
auriga_sch-950,excepted_endpoints,4
auriga_sch-950,exceptions,3
auriga_sch-950,hold_slack_ns,0.010161
auriga_sch-950,max_delays_ns,1.0526
auriga_sch-950,outline_aspect,2.0003
auriga_sch-950,period_ns,1.0526
auriga_sch-950,power_mw,356.9
auriga_sch-950,setup_slack_ns,0.006131
auriga_sch-950,synth_cells,25562
auriga_sch-950,timed_endpoints,29100
auriga_sch-950,wire_length_um,826243
auriga_sch-quantum_clamp,bench_mevents_per_s,1190.6
auriga_sch-quantum_clamp,cell_area_um2,6047.92
auriga_sch-quantum_clamp,core_area_um2,65068.6
auriga_sch-quantum_clamp,die_area_um2,66243.3
auriga_sch-quantum_clamp,excepted_endpoints,4
auriga_sch-quantum_clamp,exceptions,3
auriga_sch-quantum_clamp,hold_slack_ns,0.007621
auriga_sch-quantum_clamp,max_delays_ns,1.1198
auriga_sch-quantum_clamp,outline_aspect,2.0003
auriga_sch-quantum_clamp,period_ns,1.1198
auriga_sch-quantum_clamp,power_mw,342.516
auriga_sch-quantum_clamp,setup_slack_ns,0.089217
auriga_sch-quantum_clamp,synth_cells,25171
auriga_sch-quantum_clamp,timed_endpoints,29052
auriga_sch-quantum_clamp,wire_length_um,870762
auriga_sch-quantum_clamp-950,bench_mevents_per_s,1266.6
auriga_sch-quantum_clamp-950,cell_area_um2,6399.45
auriga_sch-quantum_clamp-950,core_area_um2,65068.6
auriga_sch-quantum_clamp-950,die_area_um2,66243.3
auriga_sch-quantum_clamp-950,excepted_endpoints,4
auriga_sch-quantum_clamp-950,exceptions,3
auriga_sch-quantum_clamp-950,hold_slack_ns,0.009554
auriga_sch-quantum_clamp-950,max_delays_ns,1.0526
auriga_sch-quantum_clamp-950,outline_aspect,2.0003
auriga_sch-quantum_clamp-950,period_ns,1.0526
auriga_sch-quantum_clamp-950,power_mw,358.625
auriga_sch-quantum_clamp-950,setup_slack_ns,0.009446
auriga_sch-quantum_clamp-950,synth_cells,25294
auriga_sch-quantum_clamp-950,timed_endpoints,29052
auriga_sch-quantum_clamp-950,wire_length_um,923952
sch_shard,bench_mevents_per_s,297.67
sch_shard,bench_release_to_grant_cycles,8
sch_shard,cell_area_um2,2013.7
sch_shard,core_area_um2,10821
sch_shard,die_area_um2,11311.3
sch_shard,excepted_endpoints,0
sch_shard,exceptions,1
sch_shard,hold_slack_ns,0.003918
sch_shard,period_ns,1.1198
sch_shard,power_mw,71.7513
sch_shard,setup_slack_ns,0.042747
sch_shard,synth_cells,11730
sch_shard,timed_endpoints,11678
sch_shard,wire_length_um,113823
sch_shard-950,bench_mevents_per_s,316.68
sch_shard-950,bench_release_to_grant_cycles,8
sch_shard-950,cell_area_um2,2000.54
sch_shard-950,core_area_um2,10821
sch_shard-950,die_area_um2,11311.3
sch_shard-950,excepted_endpoints,0
sch_shard-950,exceptions,1
sch_shard-950,hold_slack_ns,0.005686
sch_shard-950,period_ns,1.0526
sch_shard-950,power_mw,74.8468
sch_shard-950,setup_slack_ns,0.032216
sch_shard-950,synth_cells,11806
sch_shard-950,timed_endpoints,11678
sch_shard-950,wire_length_um,114422
sch_shard-quantum_clamp,bench_mevents_per_s,297.67
sch_shard-quantum_clamp,bench_release_to_grant_cycles,8
sch_shard-quantum_clamp,cell_area_um2,1986.85
sch_shard-quantum_clamp,core_area_um2,10821
sch_shard-quantum_clamp,die_area_um2,11311.3
sch_shard-quantum_clamp,excepted_endpoints,0
sch_shard-quantum_clamp,exceptions,1
sch_shard-quantum_clamp,hold_slack_ns,0.00768
sch_shard-quantum_clamp,period_ns,1.1198
sch_shard-quantum_clamp,power_mw,71.6786
sch_shard-quantum_clamp,setup_slack_ns,0.037282
sch_shard-quantum_clamp,synth_cells,17235
sch_shard-quantum_clamp,timed_endpoints,11678
sch_shard-quantum_clamp,wire_length_um,115734
sch_shard-quantum_clamp-950,bench_mevents_per_s,316.68
sch_shard-quantum_clamp-950,bench_release_to_grant_cycles,8
sch_shard-quantum_clamp-950,cell_area_um2,1981.74
sch_shard-quantum_clamp-950,core_area_um2,10821
sch_shard-quantum_clamp-950,die_area_um2,11311.3
sch_shard-quantum_clamp-950,excepted_endpoints,0
sch_shard-quantum_clamp-950,exceptions,1
sch_shard-quantum_clamp-950,hold_slack_ns,0.008154
sch_shard-quantum_clamp-950,period_ns,1.0526
sch_shard-quantum_clamp-950,power_mw,74.8344
sch_shard-quantum_clamp-950,setup_slack_ns,0.032453
sch_shard-quantum_clamp-950,synth_cells,17333
sch_shard-quantum_clamp-950,timed_endpoints,11678
sch_shard-quantum_clamp-950,wire_length_um,116164
