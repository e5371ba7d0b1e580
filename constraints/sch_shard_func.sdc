# Shard, functional mode

source [file join [file dirname [info script]] speed_grade.sdc]
set sched_period $sched_func_period
set scan_enable 0
source [file join [file dirname [info script]] sch_shard_common.sdc]
