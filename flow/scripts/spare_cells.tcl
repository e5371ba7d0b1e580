# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set vt $::env(SPARE_VT)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The cell nearest the median point of a set, so that a group stands among the logic it serves
proc middle_cell {xs ys members} {
  set x [median [lmap member $members {lindex $xs $member}]]
  set y [median [lmap member $members {lindex $ys $member}]]
  set best [lindex $members 0]
  set best_distance ""
  foreach member $members {
    set distance [expr {abs([lindex $xs $member] - $x) + abs([lindex $ys $member] - $y)}]
    if {$best_distance == "" || $distance < $best_distance} {
      set best_distance $distance
      set best $member
    }
  }
  return $best
}

# Take the standard cells of a kind as global placement left them
proc kind_cells {block pattern exclude} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] != "CORE" || [string match TAP* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    if {![string match $pattern $name]} {
      continue
    }
    set excluded 0
    foreach other $exclude {
      if {[string match $other $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    lappend cells [list $inst {*}[centre $inst]]
  }
  return $cells
}

# Give a cell its nearest group and that distance
proc nearest_group {member} {
  upvar 1 xs xs ys ys sites sites nearest nearest distances distances
  set best ""
  for {set group 0} {$group < [llength $sites]} {incr group} {
    set site [lindex $sites $group]
    set distance [expr {abs([lindex $xs $member] - [lindex $xs $site]) + abs([lindex $ys $member] - [lindex $ys $site])}]
    if {$best == "" || $distance < $best} {
      set best $distance
      lset nearest $member $group
    }
  }
  lset distances $member $best
}

set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
set total_cells 0
foreach kind $::env(SPARE_KINDS) {
  set upper [string toupper $kind]
  set pattern $::env(SPARE_${upper}_CELLS)
  set exclude [expr {[info exists ::env(SPARE_${upper}_EXCLUDE)] ? $::env(SPARE_${upper}_EXCLUDE) : ""}]
  set clock_port [$block findBTerm $::env(SPARE_${upper}_CLOCK)]
  if {$clock_port == "NULL" || [$clock_port getNet] == "NULL"} {
    utl::error FLW 941 "Spare cells: no clock net on port $::env(SPARE_${upper}_CLOCK)."
  }
  set clock_net [$clock_port getNet]
  set cells [kind_cells $block $pattern $exclude]
  if {[llength $cells] == 0} {
    utl::error FLW 942 "Spare cells: no logic cell matches $pattern for the $kind groups."
  }

  # Add a group at the farthest cell until every cell lies within reach of one, then move each
  # group to the middle of the cells it serves wherever they all stay within reach
  set xs [lmap cell $cells {lindex $cell 1}]
  set ys [lmap cell $cells {lindex $cell 2}]
  set count [llength $cells]
  set all_members {}
  for {set member 0} {$member < $count} {incr member} {
    lappend all_members $member
  }
  set sites [list [middle_cell $xs $ys $all_members]]
  set nearest [lrepeat $count 0]
  set distances {}
  foreach x $xs y $ys {
    lappend distances [expr {abs($x - [lindex $xs [lindex $sites 0]]) + abs($y - [lindex $ys [lindex $sites 0]])}]
  }
  while {[tcl::mathfunc::max {*}$distances] > $reach} {
    set farthest [lsearch -exact $distances [tcl::mathfunc::max {*}$distances]]
    set group [llength $sites]
    lappend sites $farthest
    set sx [lindex $xs $farthest]
    set sy [lindex $ys $farthest]
    for {set member 0} {$member < $count} {incr member} {
      set distance [expr {abs([lindex $xs $member] - $sx) + abs([lindex $ys $member] - $sy)}]
      if {$distance < [lindex $distances $member]} {
        lset distances $member $distance
        lset nearest $member $group
      }
    }
  }
  for {set group 0} {$group < [llength $sites]} {incr group} {
    set members [lsearch -all -exact $nearest $group]
    set candidate [middle_cell $xs $ys $members]
    set cx [lindex $xs $candidate]
    set cy [lindex $ys $candidate]
    set fits 1
    foreach member $members {
      set best [expr {abs([lindex $xs $member] - $cx) + abs([lindex $ys $member] - $cy)}]
      for {set other 0} {$other < [llength $sites] && $best > $reach} {incr other} {
        if {$other != $group} {
          set site [lindex $sites $other]
          set distance [expr {abs([lindex $xs $member] - [lindex $xs $site]) + abs([lindex $ys $member] - [lindex $ys $site])}]
          set best [expr {min($best, $distance)}]
        }
      }
      if {$best > $reach} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }
    lset sites $group $candidate
    for {set member 0} {$member < $count} {incr member} {
      set distance [expr {abs([lindex $xs $member] - $cx) + abs([lindex $ys $member] - $cy)}]
      if {$distance < [lindex $distances $member]} {
        lset distances $member $distance
        lset nearest $member $group
      }
    }
    foreach member $members {
      nearest_group $member
    }
  }
  if {[tcl::mathfunc::max {*}$distances] > $reach} {
    utl::error FLW 944 "Spare cells: a $kind cell lies [expr {double([tcl::mathfunc::max {*}$distances]) / $dbu}] um from every group."
  }

  # Number the groups from the south-west
  set regions {}
  for {set group 0} {$group < [llength $sites]} {incr group} {
    set site [lindex $sites $group]
    set members [lsearch -all -exact $nearest $group]
    set worst 0
    foreach member $members {
      set worst [expr {max($worst, [lindex $distances $member])}]
    }
    lappend regions [list [lindex $ys $site] [lindex $xs $site] [llength $members] $worst [lindex $cells $site 0]]
  }
  set regions [lsort -integer -index 1 $regions]
  set regions [lsort -integer -index 0 $regions]

  # Build each group in one row at its site: inputs on a tie cell of its own, outputs open,
  # flops on the clock's root net so that the tree builder clocks them like every register
  set index 0
  foreach entry $regions {
    lassign $entry y x served worst beside
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
    set tie [odb::dbInst_create $block $tie_master "spare_${kind}_${index}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${kind}_${index}_low"]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach cell $::env(SPARE_${upper}_GROUP) {
      set master [$db findMaster ${cell}_ASAP7_75t_$vt]
      if {$master == "NULL"} {
        utl::error FLW 943 "Spare cells: no cell ${cell}_ASAP7_75t_$vt in the library."
      }
      set number 0
      while {[$block findInst "spare_${kind}_${index}_[string tolower $cell]_$number"] != "NULL"} {
        incr number
      }
      set inst [odb::dbInst_create $block $master "spare_${kind}_${index}_[string tolower $cell]_$number"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT"} {
          continue
        }
        if {[$mterm getName] == "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $members {
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
      if {![string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }

    # Join the fence of the cell that the group stands beside, or legalization moves it out
    set fence [$beside getGroup]
    if {$fence != "NULL"} {
      foreach inst $members {
        $fence addInst $inst
      }
    }
    $tie_net setDoNotTouch 1
    puts $report [format "group %s %d at %.3f %.3f cells %d reach %.3f logic %d" $kind $index \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[llength $members] - 1}] \
      [expr {double($worst) / $dbu}] $served]
    incr total_cells [expr {[llength $members] - 1}]
    incr index
  }
  puts [format "Spare cells: %d %s groups over %d cells, the farthest %.3f um from its group" $index $kind \
    [llength $cells] [expr {double([tcl::mathfunc::max {*}$distances]) / $dbu}]]
}
close $report
global_connect
puts "Spare cells: $total_cells spare cells placed"
