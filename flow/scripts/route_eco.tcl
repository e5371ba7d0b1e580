# Input port buffers after routing

# Buffer the input ports that meet anything but a buffer (hold buffers count as buffers), as the
# shards' scan inputs that the top passes straight through. This is done on the routed layout,
# because new cells before global routing upset the top's timing repair there.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bare_nets {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"
      || [lsearch -exact $clock_ports [$port getName]] >= 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare_nets $net
      break
    }
  }
}
puts "Route change: [llength $bare_nets] input ports meet logic directly"

if {[llength $bare_nets] > 0} {
  global_route -start_incremental

  # Hold the placed cells, so that only the new buffers move when they are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # Put each buffer at its port and rewire the port's net
  set dbu [$block getDbUnitsPerMicron]
  set touched {}
  foreach net $bare_nets {
    set port [lindex [$net getBTerms] 0]
    lassign [$port getFirstPinLocation] found x y
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_buffer -net_name port_net]
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      if {[$iterm getNet] != "NULL"} {
        lappend touched [$iterm getNet]
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route the changed nets again
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "Route change: buffered [llength $bare_nets] input ports and routed their nets again"
}

# Take hold buffers off the paths that are short of setup at the slow corner, where hold keeps
# room without them. Hold repair put some on port paths whose registers the tree then clocked late
# at the slow corner only, so they cost setup there and no longer serve hold.
estimate_parasitics -global_routing
set slow_scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
set hold_buffers {}
foreach path_end [find_timing_paths -scenes $slow_scene -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(ROUTE_ECO_SETUP_MARGIN)] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![regexp {^(hold\d+)/Y$} [get_full_name $pin] -> name] || [lsearch -exact $hold_buffers $name] >= 0} {
      continue
    }
    if {[get_property $pin slack_min] >= $::env(ROUTE_ECO_HOLD_ROOM)} {
      lappend hold_buffers $name
      break
    }
  }
}
puts "Route change: [llength $hold_buffers] hold buffers on paths within $::env(ROUTE_ECO_SETUP_MARGIN) ps of setup can go"

if {[llength $hold_buffers] > 0} {
  global_route -start_incremental

  # Remove the buffers and route their joined nets again
  set joined {}
  foreach name $hold_buffers {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
        lappend joined [[$iterm getNet] getName]
      }
    }
  }
  remove_buffers {*}$hold_buffers
  foreach name [lsort -unique $joined] {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "Route change: removed [join $hold_buffers {, }] and routed their nets again"
}

# Route again the nets that the router left with violations
source [file join [file dirname [info script]] route_clean.tcl]
