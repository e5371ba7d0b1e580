# Auriga-SCH, functional mode

source [file join [file dirname [info script]] speed_grade.sdc]
set sched_period $sched_func_period
set bus_period 1000.0
set scan_enable 0
source [file join [file dirname [info script]] auriga_sch_common.sdc]
