# Clock tree finish and timing repair

set block [ord::get_db_block]

# Find the port that drives a clock net through buffers and inverters alone, or nothing. A leaf
# behind a clock gate runs only while that gate's registers load, so no memory may hang on it.
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net == "NULL"} {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# List the tree's buffered leaf nets with the place of their drivers and the port that drives them
set leaves {}
foreach pin [all_registers -clock_pins] {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  if {$net == "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set root [clock_root $net]
    lassign [$iterm getAvgXY] found x y
    if {$found && $root != ""} {
      dict set leaves [$net getName] [list $x $y [$driver getName] $root]
    }
  }
}
if {[dict size $leaves] == 0} {
  utl::error FLW 971 "The clock tree has no buffered leaf nets."
}

# Gather the memory clock pins by instance, with the port that drove each before the tree
set memories {}
set memory_roots {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name old_net
  dict lappend memories $inst_name $pin_name
  dict set memory_roots $inst_name [clock_root [$block findNet $old_net]]
}

# Give each memory a buffer of its own at its clock pins, fed from the input of the nearest leaf
# buffer. A memory clock pin loads 25 fF, so several on one leaf would slow its registers' edges.
set dbu [$block getDbUnitsPerMicron]
dict for {inst_name pin_names} $memories {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found px py
  set best ""
  dict for {name place} $leaves {
    lassign $place x y leaf_buffer root
    if {$root != [dict get $memory_roots $inst_name]} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best == "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best == ""} {
    utl::error FLW 972 "No ungated leaf of [dict get $memory_roots $inst_name] lies near $inst_name."
  }
  lassign [dict get $leaves $best] x y leaf_buffer
  set leaf_inst [$block findInst $leaf_buffer]
  set parent "NULL"
  foreach iterm [$leaf_inst getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  set loads {}
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $parent
    lappend loads [get_pins $inst_name/$pin_name]
  }
  insert_buffer -load_pins $loads -buffer_cell [[$leaf_inst getMaster] getName] \
    -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
    -buffer_name memory_clock -net_name memory_clock
  puts [format "Clock tree: %s on its own buffer from %s, %.1f um from the leaf buffer" $inst_name \
    [$parent getName] [expr {$best_distance / double($dbu)}]]

  # Keep the memory's buffer at the leaf size where the level asks for it, because repair may
  # otherwise size it down until two 25 fF clock pins see too slow an edge
  if {[info exists ::env(MEMORY_CLOCK_KEEP)] && $::env(MEMORY_CLOCK_KEEP)} {
    set clock_net [[$inst findITerm [lindex $pin_names 0]] getNet]
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        puts "Clock tree: kept [[$iterm getInst] getName] at [[[$iterm getInst] getMaster] getName]"
      }
    }
  }
}
detailed_placement

# Read the constraints again, now that the port budgets can count from the tree's mean arrival
# The placement stage has checked them. check_setup is left out here, because after the tree it
# counts input ports that drive nothing (the top's unused ingress bits) as unconstrained endpoints.
set ::clock_tree_built 1
source $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Line up each hardened block's registers with the top's own. The tree builder balances a block's
# clock pin against its latest sink, a memory behind its own clock buffer, which left the shards'
# registers about 100 ps ahead of the top's and cost every flop-to-flop path across a shard edge.
# Delay the pin with buffers until the block's registers reach the top's mean arrival.
if {[info exists ::env(TOP_BLOCK)]} {
  set handle [open $::env(SHARD_VIEWS)/$::env(TOP_BLOCK)_insertion.txt]
  set insertion [string trim [read $handle]]
  close $handle
  set clock [lindex [all_clocks] 0]
  set target [mean_clock_arrival [get_name $clock] slow]
  foreach inst [get_cells -filter "ref_name == $::env(TOP_BLOCK)"] {
    set pin [get_pins [get_full_name $inst]/$::env(TOP_BLOCK_CLOCK)]
    lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found x y
    set added 0
    while {$added < 8} {
      set gap [expr {$target - [get_property $pin arrival_max_rise] - $insertion}]
      if {$gap < $::env(TOP_BLOCK_ALIGN_PS)} {
        break
      }
      insert_buffer -load_pins $pin -buffer_cell $::env(TOP_BLOCK_ALIGN_CELL) \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name block_clock -net_name block_clock
      estimate_parasitics -placement
      incr added
    }
    puts [format "Clock tree: %s registers %.1f ps from the top's mean arrival after %d delay buffers" \
      [get_full_name $inst] $gap $added]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Free the scan enable, so that hold repair also covers the shift paths that sign-off times in
# its shift mode
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
source $::env(LAYOUT_SCRIPTS)/stage_report.tcl
