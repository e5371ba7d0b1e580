# Router violations after detailed routing

# Where the router has left violations, take the wires of every signal net named in them off and
# route those nets again, a few rounds at most. A layout whose router leaves violations stops here,
# because sign-off's routing check fails it. A layout that routed clean is left as it was.

# Signal nets named in the router's violation report
proc violation_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange $line 1 end] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net == "NULL"} {
        utl::error FLW 974 "The router's violation report names a net $name that the layout does not hold."
      }
      if {[lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0} {
        lappend nets $name
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

proc violation_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

set block [ord::get_db_block]
set report [lindex $::all_args [expr {[lsearch -exact $::all_args -output_drc] + 1}]]
if {![file exists $report]} {
  utl::error FLW 975 "The router wrote no violation report $report."
}
set rounds $::env(ROUTE_CLEAN_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  set count [violation_count $report]
  if {$count == 0} {
    break
  }
  set names [violation_nets $report]
  puts "Route clean: round $round, $count violations on [llength $names] signal nets: [join $names {, }]"
  if {[llength $names] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
set count [violation_count $report]
if {$count > 0} {
  utl::error FLW 973 "The router left $count violations after $rounds rounds of routing their nets again; see $report."
}
puts "Route clean: no router violations"
