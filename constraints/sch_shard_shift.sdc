# Shard, scan shift mode

source [file join [file dirname [info script]] speed_grade.sdc]
set sched_period 10000.0
set scan_enable 1
source [file join [file dirname [info script]] sch_shard_common.sdc]
