# Speed grades of sched_clk

# GRADE in the environment picks the functional period: 893 MHz unless it names 950 MHz.
# An unknown grade stops the read.
set grade 893
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
}
set sched_func_period [dict get {893 1119.8 950 1052.6} $grade]
