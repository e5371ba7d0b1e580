# Timing reading of a routed layout at the slow corner

set out $::env(READ_OUT)
set limit $::env(READ_SLACK_MAX)

# Read the libraries, then the layout or the netlists
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(READ_ODB)]} {
  read_db $::env(READ_ODB)
  read_spef $::env(READ_SPEF)
} else {
  read_verilog $::env(READ_SHARD_NETLIST)
  read_verilog $::env(READ_TOP_NETLIST)
  link_design auriga_sch
  read_spef $::env(READ_TOP_SPEF)
  foreach shard {u_shard0 u_shard1 u_shard2 u_shard3} {
    read_spef -path $shard $::env(READ_SHARD_SPEF)
  }
}
puts "reading: linked [llength [get_cells -hierarchical *]] instances"

# Apply the functional constraints of the grade that GRADE names
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]
puts "reading: period [get_property [get_clocks sched_clk] period] ps"

# Write every endpoint below the slack limit, worst first
set handle [open $out w]
puts $handle "slack\tstart\tend\tstart_clock\tend_clock"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property [get_property $path startpoint_clock] name]
  set end_clock [get_property [get_property $path endpoint_clock] name]
  puts $handle [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] $start $end $start_clock $end_clock]
}
close $handle
puts "reading: [llength $paths] endpoints below $limit ps in $out"
puts "reading: worst setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"

# Write the worst paths in full
report_checks -path_delay max -group_path_count 40 -format full_clock_expanded -digits 1 -fields {fanout cap slew} > $out.paths
