name,figure,value
auriga_sch,bench_mevents_per_s,1190.6
auriga_sch,cell_area_um2,6006
auriga_sch,core_area_um2,65068.6
auriga_sch,die_area_um2,66243.3
auriga_sch,excepted_endpoints,4
auriga_sch,exceptions,3
auriga_sch,hold_slack_ns,0.010264
auriga_sch,max_delays_ns,1.1198
auriga_sch,outline_aspect,2.0003
auriga_sch,period_ns,1.1198
auriga_sch,power_mw,342.582
auriga_sch,setup_slack_ns,0.034962
auriga_sch,synth_cells,25601
auriga_sch,timed_endpoints,29052
auriga_sch,wire_length_um,868061
auriga_sch-950,bench_mevents_per_s,1266.6
auriga_sch-950,cell_area_um2,6128.02
auriga_sch-950,core_area_um2,65068.6
auriga_sch-950,die_area_um2,66243.3
auriga_sch-950,excepted_endpoints,4
auriga_sch-950,exceptions,3
auriga_sch-950,hold_slack_ns,0.008964
auriga_sch-950,max_delays_ns,1.0526
auriga_sch-950,outline_aspect,2.0003
auriga_sch-950,period_ns,1.0526
auriga_sch-950,power_mw,359.03
auriga_sch-950,setup_slack_ns,0.028958
auriga_sch-950,synth_cells,25065
auriga_sch-950,timed_endpoints,29052
auriga_sch-950,wire_length_um,950179
sch_shard,bench_mevents_per_s,297.67
sch_shard,bench_release_to_grant_cycles,8
sch_shard,cell_area_um2,1957.99
sch_shard,core_area_um2,10821
sch_shard,die_area_um2,11311.3
sch_shard,excepted_endpoints,0
sch_shard,exceptions,1
sch_shard,hold_slack_ns,0.007639
sch_shard,period_ns,1.1198
sch_shard,power_mw,71.7521
sch_shard,setup_slack_ns,0.034796
sch_shard,synth_cells,11732
sch_shard,timed_endpoints,11678
sch_shard,wire_length_um,117404
sch_shard-950,bench_mevents_per_s,316.68
sch_shard-950,bench_release_to_grant_cycles,8
sch_shard-950,cell_area_um2,2009.56
sch_shard-950,core_area_um2,10821
sch_shard-950,die_area_um2,11311.3
sch_shard-950,excepted_endpoints,0
sch_shard-950,exceptions,1
sch_shard-950,hold_slack_ns,0.00892
sch_shard-950,period_ns,1.0526
sch_shard-950,power_mw,75.0312
sch_shard-950,setup_slack_ns,0.040395
sch_shard-950,synth_cells,11918
sch_shard-950,timed_endpoints,11678
sch_shard-950,wire_length_um,118799
