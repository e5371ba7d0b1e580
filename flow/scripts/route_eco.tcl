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
# at the slow corner only, so they cost setup there and no longer serve hold. Judge both on
# sign-off's extraction of the routed layout, one mode and corner a session, because the global
# routes' estimate and this session's constraints count the port budgets from other registers:
# at 950 MHz a release input path kept five hold buffers and missed setup by 39.8 ps. A round
# takes at most one buffer off a path, and the next round judges the new layout, because two
# buffers off one hold path can take all of its room, and the tree stage's padding left up to
# seven on one path.
proc session_running {pid} {
  if {[catch {open /proc/$pid/stat} file]} {
    return 0
  }
  set state [lindex [split [read $file]] 2]
  close $file
  return [expr {$state ne "Z"}]
}

set rounds [expr {[info exists ::env(ROUTE_ECO_ROUNDS)] ? $::env(ROUTE_ECO_ROUNDS) : 3}]
set eco_base $::env(RESULTS_DIR)/5_2_route_eco
for {set round 1} {$round <= $rounds} {incr round} {

  # Extract the routed layout as sign-off does
  write_def $eco_base.def
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_DEF) $eco_base.def
  set ::env(EXTRACT_ODB) $eco_base.odb
  set ::env(EXTRACT_SPEF) $eco_base.spef
  exec $::env(TIMING_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(LAYOUT_SCRIPTS)/extract_spef.tcl >@ stdout 2>@ stderr

  # Time both modes at the slow and the fast corner side by side
  set ::env(TIMING_DB) $eco_base.odb
  set ::env(TIMING_SPEF) $eco_base.spef
  set ::env(TIMING_SETUP_MARGIN) [expr {$::env(ROUTE_ECO_SETUP_MARGIN) / 1000.0}]
  set sessions {}
  foreach {mode constraints} $::env(TIMING_MODES) {
    foreach {corner role libs} [list SS slow $::env(SLOW_LIB_FILES) FF fast $::env(FAST_LIB_FILES)] {
      set ::env(TIMING_LIBS) $libs
      set ::env(TIMING_CONSTRAINTS) $constraints
      set ::env(TIMING_REPORT) ${eco_base}_${mode}_$corner.rpt
      set ::env(TIMING_HOLD_BUFFERS) ${eco_base}_${mode}_$corner.hold
      set ::env(SIGNOFF_MODE) $mode
      set ::env(SIGNOFF_CORNER) $corner
      set ::env(SIGNOFF_ROLE) $role
      file delete $::env(TIMING_HOLD_BUFFERS)
      lappend sessions $::env(TIMING_HOLD_BUFFERS) [exec $::env(TIMING_EXE) -no_init -no_splash \
        -threads [expr {max(1, $::env(NUM_CORES) / 2)}] -exit $::env(LAYOUT_SCRIPTS)/corner_timing.tcl \
        > ${eco_base}_${mode}_$corner.log 2>@1 &]
    }
  }
  foreach {name pid} $sessions {
    while {[session_running $pid]} {
      after 2000
    }
  }

  # Read the paths short of setup (functional mode, slow corner) and each hold buffer's least
  # hold slack over every session
  array unset hold_room
  array set hold_room {}
  set short_paths {}
  foreach {name pid} $sessions {
    if {![file exists $name]} {
      utl::error FLW 985 "Route change: no hold buffer list $name (see its log beside it)."
    }
    set file [open $name]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines end] ne "end"} {
      utl::error FLW 986 "Route change: the hold buffer list $name is cut short."
    }
    foreach line [lrange $lines 0 end-1] {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        path {
          if {[string match *_func_SS.hold $name]} {
            lappend short_paths [lindex $fields 3]
          }
        }
        hold {
          set slack [expr {[lindex $fields 2] * 1000.0}]
          set buffer [lindex $fields 1]
          if {![info exists hold_room($buffer)] || $slack < $hold_room($buffer)} {
            set hold_room($buffer) $slack
          }
        }
        default {
          utl::error FLW 987 "Route change: unparsed line in $name: $line"
        }
      }
    }
  }

  # Take one hold buffer off each short path, the first with room, and none off a path that
  # already loses one
  set hold_buffers {}
  foreach names $short_paths {
    set taken 0
    foreach name $names {
      if {[lsearch -exact $hold_buffers $name] >= 0} {
        set taken 1
      }
    }
    if {$taken} {
      continue
    }
    foreach name $names {
      if {![info exists hold_room($name)]} {
        continue
      }
      if {$hold_room($name) >= $::env(ROUTE_ECO_HOLD_ROOM)} {
        lappend hold_buffers $name
        break
      }
    }
  }
  puts "Route change: round $round, [llength $short_paths] paths within $::env(ROUTE_ECO_SETUP_MARGIN) ps of setup on sign-off's extraction, [llength $hold_buffers] hold buffers can go"
  if {[llength $hold_buffers] == 0} {
    break
  }

  # Remove the buffers and route their joined nets again
  global_route -start_incremental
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
  puts "Route change: round $round removed [join $hold_buffers {, }] and routed their nets again"
}

# Route again the nets that the router left with violations
source [file join [file dirname [info script]] route_clean.tcl]
