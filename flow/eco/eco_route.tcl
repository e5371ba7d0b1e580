# Metal-only ECO on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_REACH) * $dbu)}]
set eco $::env(ECO_NAME)
set eco_report [open $::env(ECO_REPORT) w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Read the patch
set leaves {}
set flops {}
set gates {}
set endpoints {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    leaf {
      lassign $fields - label kind name pin
      dict set leaves $label [list $kind $name $pin]
    }
    flop {
      lappend flops [lrange $fields 1 end]
    }
    gate {
      lappend gates [lrange $fields 1 end]
    }
    endpoint {
      lappend endpoints [lrange $fields 1 end]
    }
    default {
      utl::error FLW 1000 "ECO: cannot read the patch line '$line' of $::env(ECO_PATCH)."
    }
  }
}
close $channel
puts "ECO $eco: [dict size $leaves] leaves, [llength $flops] new registers, [llength $gates] gates,\
  [llength $endpoints] base pins moved"

# Find the leaves in the base layout
set leaf_net {}
set leaf_place {}
dict for {label entry} $leaves {
  lassign $entry kind name pin
  if {$kind eq "port"} {
    set port [$block findBTerm $name]
    if {$port == "NULL" || [$port getNet] == "NULL"} {
      utl::error FLW 1001 "ECO: the base layout has no port $name for leaf $label."
    }
    set net [$port getNet]
    lassign [$port getFirstPinLocation] found x y
    dict set leaf_place $label [list $x $y]
  } else {
    set inst [$block findInst $name]
    if {$inst == "NULL" || [$inst findITerm $pin] == "NULL" || [[$inst findITerm $pin] getNet] == "NULL"} {
      utl::error FLW 1001 "ECO: the base layout has no connected pin $name/$pin for leaf $label."
    }
    set net [[$inst findITerm $pin] getNet]
    dict set leaf_place $label [centre $inst]
  }
  dict set leaf_net $label $net
}

proc driven {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && ![[$iterm getNet] isDoNotTouch]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Nets that carry a value behind buffers. A port's own net stays with its input buffer, for the
# port's buffer rule, or with its inverters, whose pairs give the copies. Taken from the shard's
# rst_n net itself, which meets only inverters, one spare hung 100 um of wire on the port and cost
# 10 ps of setup at FF.
proc copies {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue] && [llength $found] < 400} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$current getSigType] ne "SIGNAL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    if {[llength [$current getBTerms]] == 0} {
      lappend found $current
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue {*}[driven [$iterm getInst]]
      } elseif {[string match INV* $master] && $current eq $net && [llength [$net getBTerms]]} {
        foreach inverted [driven [$iterm getInst]] {
          foreach next [$inverted getITerms] {
            if {[$next isInputSignal] && [string match INV* [[[$next getInst] getMaster] getName]]} {
              lappend queue {*}[driven [$next getInst]]
            }
          }
        }
      }
    }
  }
  if {[llength $found] == 0} {
    lappend found $net
  }
  return $found
}

proc leaf_copy_nets {label} {
  global leaf_net leaf_copies
  if {![dict exists $leaf_copies $label]} {
    dict set leaf_copies $label [copies [dict get $leaf_net $label]]
  }
  return [dict get $leaf_copies $label]
}

# Pick the copy nearest a point
proc nearest_copy {label x y} {
  set best ""
  set best_distance ""
  foreach net [leaf_copy_nets $label] {
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}
set leaf_copies {}

# Collect the free spares by function
set spare_kinds $::env(ECO_SPARE_KINDS)
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z]+)_\d+_} $name -> kind] || [lsearch -exact $spare_kinds $kind] < 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+?)x(p?\d+)} $master -> function] || [string match TIE* $master]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $function $inst
  }
}
puts "ECO $eco: free spares [join [lmap {function insts} $free {format "%s %d" $function [llength $insts]}] {, }]"

# Spares that serve each function, spare pin first. A pin given as tie stays on the group's tie
# net at 0, so that an AOI21 serves as a NAND2 or an AND2 as a buffer.
set serves {
  INV   {{INV {A A}} {NOR2 {A A B tie}} {NAND2 {A A B A}} {AOI21 {A1 tie A2 tie B A}}}
  BUF   {{BUF {A A}} {AND2 {A A B A}} {OR2 {A A B tie}} {AO21 {A1 tie A2 tie B A}} {XOR2 {A A B tie}}}
  AND2  {{AND2 {A A B B}} {AO21 {A1 A A2 B B tie}}}
  OR2   {{OR2 {A A B B}} {AO21 {A1 A A2 A B B}}}
  NAND2 {{NAND2 {A A B B}} {OAI21 {A1 A A2 tie B B}} {AOI21 {A1 A A2 B B tie}}}
  NOR2  {{NOR2 {A A B B}} {AOI21 {A1 A A2 A B B}}}
  AOI21 {{AOI21 {A1 A1 A2 A2 B B}}}
  OAI21 {{OAI21 {A1 A1 A2 A2 B B}}}
  AO21  {{AO21 {A1 A1 A2 A2 B B}}}
  XOR2  {{XOR2 {A A B B}}}
  DFFHQN {{DFFHQN {D D}}}
}

# Take the nearest free spare, own function first
proc take_spare {gate function x y} {
  global free serves reach dbu
  if {![dict exists $serves $function]} {
    utl::error FLW 1002 "ECO: gate $gate is a $function, which no spare serves."
  }
  foreach choice [dict get $serves $function] {
    lassign $choice kind pins
    if {![dict exists $free $kind]} {
      continue
    }
    set best ""
    set best_distance ""
    foreach inst [dict get $free $kind] {
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance <= $reach && ($best_distance eq "" || $distance < $best_distance)} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      set remaining [lsearch -all -inline -not -exact [dict get $free $kind] $best]
      dict set free $kind $remaining
      return [list $best $pins $best_distance]
    }
  }
  utl::error FLW 1003 "ECO: no free spare serves gate $gate ($function) within the reach of\
    [microns $reach] um from ([microns $x], [microns $y]) um."
}

proc mean_place {points} {
  if {[llength $points] == 0} {
    return ""
  }
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Place the moved pins
set readers {}
foreach entry $endpoints {
  lassign $entry name pin source
  set inst [$block findInst $name]
  if {$inst == "NULL" || [$inst findITerm $pin] == "NULL"} {
    utl::error FLW 1004 "ECO: the base layout has no pin $name/$pin."
  }
  if {$source ne "tie"} {
    dict lappend readers $source [centre $inst]
  }
}

# Link each new cell to the places and cells it meets. A port or a leaf with a tree of copies
# gives no place, since the spare takes the copy nearest it. Placed by a port's input buffer, a
# top trial's cone moved to the ports at the north edge and failed setup by 129 ps and hold by
# 26 ps.
proc driver_place {net fallback} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return $fallback
}

set nodes {}
foreach entry $flops {
  lappend nodes [list [lindex $entry 0] DFFHQN [lrange $entry 2 3]]
}
foreach entry $gates {
  lappend nodes [list [lindex $entry 0] [lindex $entry 1] [lrange $entry 2 end]]
}
set driver_node {}
set reader_nodes {}
foreach node $nodes {
  lassign $node name function terms
  foreach term $terms {
    lassign [split $term =] pin value
    if {$pin in {Y QN}} {
      dict set driver_node $value $name
    } else {
      dict lappend reader_nodes $value $name
    }
  }
}
set fixed {}
set linked {}
foreach node $nodes {
  lassign $node name function terms
  set points {}
  set others {}
  foreach term $terms {
    lassign [split $term =] pin value
    if {$pin in {Y QN}} {
      if {[dict exists $readers $value]} {
        lappend points {*}[dict get $readers $value]
      }
      if {[dict exists $reader_nodes $value]} {
        lappend others {*}[dict get $reader_nodes $value]
      }
    } elseif {[dict exists $leaf_place $value] && [lindex [dict get $leaves $value] 0] ne "port"
              && [llength [leaf_copy_nets $value]] == 1} {
      lappend points [driver_place [lindex [leaf_copy_nets $value] 0] [dict get $leaf_place $value]]
    } elseif {[dict exists $driver_node $value]} {
      lappend others [dict get $driver_node $value]
    }
  }
  dict set fixed $name $points
  dict set linked $name $others
}

# Estimate the places of the new cells
set all_points [concat {*}[dict values $fixed]]
if {[llength $all_points] == 0} {
  utl::error FLW 1005 "ECO: the patch meets no placed pin to place its cells by."
}
set estimate {}
foreach node $nodes {
  dict set estimate [lindex $node 0] [mean_place $all_points]
}
for {set round 0} {$round < 30} {incr round} {
  foreach node $nodes {
    set name [lindex $node 0]
    set points [dict get $fixed $name]
    foreach other [dict get $linked $name] {
      lappend points [dict get $estimate $other]
    }
    if {[llength $points]} {
      dict set estimate $name [mean_place $points]
    }
  }
}

# Map registers, then gates from the leaves on
set used {}
foreach node $nodes {
  lassign $node name function terms
  set points [dict get $fixed $name]
  foreach other [dict get $linked $name] {
    lappend points [dict get $estimate $other]
  }
  set place [mean_place $points]
  lassign [take_spare $name $function {*}$place] spare pins distance
  dict set estimate $name [centre $spare]
  lappend used [list $name $function $spare $pins $terms $place $distance]
}

# Improve the mapping by the timing of its paths. Nearest to each gate's own pins, the spares of
# one path can lie back and forth between groups: on release 1.2's base a top trial's path from a
# port ran through six groups, north and south again, took three span buffers and missed setup by
# 73 ps. Each gate may move to a free spare that serves it within its reach, or trade spares with
# a gate that the other spare also serves, where that lowers the latest arrival at a register's D
# pin, counted from that register's clock; ties go to the shorter sum of the new nets' spans.
# Arrivals start from the base's timing at each leaf's pins and at the spare flops' clock pins, on
# the placement's parasitic estimates, and add a fixed delay a gate and a delay per um of
# Manhattan distance: 25 ps and 1.8 ps/um give about the 395 ps of eco_trial_2's failing path,
# nine small spares over about 95 um. A hop that a weak spare drives beyond the buffer span, or a
# net of its with three sinks, adds one gate delay for its buffer. This is an estimate for choosing
# spares; the final stage and sign-off time the result.
set span_limit [expr {round($::env(ECO_BUFFER_SPAN) * $dbu)}]
set gate_ps 25.0
set wire_ps [expr {1.8 / $dbu}]
set clock_to_output_ps 50.0

proc spare_kind {inst} {
  regexp {^([A-Z0-9]+?)x(p?\d+)} [[$inst getMaster] getName] -> kind
  return $kind
}

proc serving_pins {function kind} {
  global serves
  foreach choice [dict get $serves $function] {
    if {[lindex $choice 0] eq $kind} {
      return [lindex $choice 1]
    }
  }
  return ""
}

# Latest arrival at a pin of the base, in ps, or "" where the pin is not timed
estimate_parasitics -placement
set time_scale [expr {[sta::time_ui_sta 1.0] / 1e-12}]
proc pin_arrival {iterm {edges {rise fall}}} {
  global time_scale
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set latest ""
  foreach edge $edges {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      set value [expr {$value * $time_scale}]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
  }
  return $latest
}

proc clock_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK CK}} {
      set arrival [pin_arrival $iterm rise]
      if {$arrival ne ""} {
        return $arrival
      }
    }
  }
  utl::error FLW 1009 "ECO: no clock arrival at register [$inst getName]."
}
set spare_clock_cache {}
proc spare_clock {inst} {
  global spare_clock_cache
  if {![dict exists $spare_clock_cache $inst]} {
    dict set spare_clock_cache $inst [clock_arrival $inst]
  }
  return [dict get $spare_clock_cache $inst]
}

# Where each gate's inputs come from, and where its output goes
set node_function {}
set node_inputs {}
set node_output {}
foreach node $nodes {
  lassign $node name function terms
  dict set node_function $name $function
  dict set node_inputs $name {}
  dict set node_output $name ""
  foreach term $terms {
    lassign [split $term =] pin value
    if {$pin in {Y QN}} {
      dict set node_output $name $value
    } elseif {$value ne "-"} {
      dict lappend node_inputs $name $value
    }
  }
}

# Pins of each leaf's copies with their arrivals, for the earliest arrival at a spare
set leaf_points {}
dict for {label entry} $leaves {
  set points {}
  foreach net [leaf_copy_nets $label] {
    foreach iterm [$net getITerms] {
      set arrival [pin_arrival $iterm]
      if {$arrival ne ""} {
        lappend points [concat [centre [$iterm getInst]] $arrival]
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 1010 "ECO: no pin of leaf $label is timed in the base."
  }
  dict set leaf_points $label $points
}
set leaf_arrival_cache {}
proc leaf_arrival {label x y} {
  global leaf_points leaf_arrival_cache wire_ps
  set key $label,$x,$y
  if {![dict exists $leaf_arrival_cache $key]} {
    set best ""
    foreach point [dict get $leaf_points $label] {
      lassign $point px py arrival
      set value [expr {$arrival + $wire_ps * (abs($px - $x) + abs($py - $y))}]
      if {$best eq "" || $value < $best} {
        set best $value
      }
    }
    dict set leaf_arrival_cache $key $best
  }
  return [dict get $leaf_arrival_cache $key]
}

# Clock of a moved pin: its register's, or for a gate's input the earliest of the registers that
# the gate's output reaches through at most four gates
proc endpoint_clock {inst} {
  set queue [list $inst]
  set seen {}
  set earliest ""
  for {set depth 0} {$depth <= 4 && [llength $queue]} {incr depth} {
    set next {}
    foreach current $queue {
      if {[dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      set clocked 0
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK CK}} {
          set clocked 1
        }
      }
      if {$clocked} {
        set arrival [clock_arrival $current]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
        continue
      }
      foreach net [driven $current] {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next [$iterm getInst]
          }
        }
      }
    }
    set queue $next
  }
  if {$earliest eq ""} {
    utl::error FLW 1011 "ECO: no register within four gates of [$inst getName]."
  }
  return $earliest
}

# Clock arrival at each moved pin
set reader_clocks {}
foreach entry $endpoints {
  lassign $entry name pin source
  if {$source eq "tie"} {
    continue
  }
  set inst [$block findInst $name]
  dict lappend reader_clocks $source [concat [centre $inst] [endpoint_clock $inst]]
}

# Combinational gates in order from the leaves and the new registers, which start paths, then the
# new registers, where paths end
set order {}
set placed_in_order {}
set pending {}
set flop_names {}
foreach node $nodes {
  if {[lindex $node 1] eq "DFFHQN"} {
    lappend flop_names [lindex $node 0]
  } else {
    lappend pending [lindex $node 0]
  }
}
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    set ready 1
    foreach value [dict get $node_inputs $name] {
      if {[dict exists $driver_node $value]} {
        set driver [dict get $driver_node $value]
        if {[dict get $node_function $driver] ne "DFFHQN" && ![dict exists $placed_in_order $driver]} {
          set ready 0
        }
      }
    }
    if {$ready} {
      lappend order $name
      dict set placed_in_order $name 1
    } else {
      lappend next $name
    }
  }
  if {[llength $next] == [llength $pending]} {
    utl::error FLW 1008 "ECO: the patch's gates form a loop without a register: [join $next { }]."
  }
  set pending $next
}
lappend order {*}$flop_names

# Sinks of each new net, as gates and as register points
set net_sinks {}
foreach name $order {
  foreach value [dict get $node_inputs $name] {
    if {[dict exists $driver_node $value]} {
      dict lappend net_sinks $value $name
    }
  }
}

# Latest arrival at a D pin after its register's clock, in ps, and the sum of the new nets' spans
# in database units, of a mapping
proc mapping_cost {spare_of} {
  global order node_function node_inputs node_output driver_node leaves reader_clocks net_sinks \
    span_limit gate_ps wire_ps clock_to_output_ps
  set place {}
  foreach name $order {
    dict set place $name [centre [dict get $spare_of $name]]
  }
  # Span of each new net, and the delay of a buffer that the net gets
  set buffer {}
  set total 0
  foreach name $order {
    set output [dict get $node_output $name]
    lassign [dict get $place $name] dx dy
    set farthest 0
    set count 0
    set xs [list $dx]
    set ys [list $dy]
    set sinks {}
    if {[dict exists $net_sinks $output]} {
      foreach sink [dict get $net_sinks $output] {
        lappend sinks [dict get $place $sink]
      }
    }
    if {[dict exists $reader_clocks $output]} {
      foreach point [dict get $reader_clocks $output] {
        lappend sinks [lrange $point 0 1]
      }
    }
    foreach point $sinks {
      lassign $point x y
      lappend xs $x
      lappend ys $y
      set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
      incr count
    }
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set weak [string match *xp* [[[dict get $spare_of $name] getMaster] getName]]
    dict set buffer $name [expr {$weak && ($count >= 3 || $farthest > $span_limit) ? $gate_ps : 0}]
  }
  # Arrival at each new register's output after its clock, then at each gate's output in order
  # from the leaves, then at each new register's D pin
  set output_arrival {}
  foreach name $order {
    if {[dict get $node_function $name] eq "DFFHQN"} {
      dict set output_arrival $name [expr {[spare_clock [dict get $spare_of $name]] + $clock_to_output_ps}]
    }
  }
  set worst ""
  foreach name $order {
    lassign [dict get $place $name] x y
    set latest ""
    foreach value [dict get $node_inputs $name] {
      if {[dict exists $leaves $value]} {
        set arrival [leaf_arrival $value $x $y]
      } elseif {[dict exists $driver_node $value]} {
        set driver [dict get $driver_node $value]
        lassign [dict get $place $driver] px py
        set arrival [expr {[dict get $output_arrival $driver] + [dict get $buffer $driver]
                           + $wire_ps * (abs($px - $x) + abs($py - $y))}]
      } else {
        continue
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    if {[dict get $node_function $name] eq "DFFHQN"} {
      set clock [spare_clock [dict get $spare_of $name]]
      if {$latest ne "" && ($worst eq "" || $latest - $clock > $worst)} {
        set worst [expr {$latest - $clock}]
      }
    } else {
      dict set output_arrival $name [expr {($latest eq "" ? 0 : $latest) + $gate_ps}]
    }
  }
  # Paths that end at a changed register
  dict for {value points} $reader_clocks {
    foreach point $points {
      lassign $point x y clock
      if {[dict exists $leaves $value]} {
        set arrival [leaf_arrival $value $x $y]
      } elseif {[dict exists $driver_node $value]} {
        set driver [dict get $driver_node $value]
        lassign [dict get $place $driver] px py
        set arrival [expr {[dict get $output_arrival $driver] + [dict get $buffer $driver]
                           + $wire_ps * (abs($px - $x) + abs($py - $y))}]
      } else {
        continue
      }
      if {$worst eq "" || $arrival - $clock > $worst} {
        set worst [expr {$arrival - $clock}]
      }
    }
  }
  if {$worst eq ""} {
    set worst 0
  }
  return [list [expr {round(10 * $worst) / 10.0}] $total]
}

proc better {cost best} {
  lassign $cost latest total
  lassign $best best_latest best_total
  return [expr {$latest < $best_latest || ($latest == $best_latest && $total < $best_total)}]
}

set spare_of {}
set gate_place {}
foreach entry $used {
  lassign $entry name function spare pins terms place distance
  dict set spare_of $name $spare
  dict set gate_place $name $place
}
set cost [mapping_cost $spare_of]
set first_cost $cost
set moves 0
for {set round 0} {$round < 20} {incr round} {
  set moved 0
  foreach name $order {
    set function [dict get $node_function $name]
    lassign [dict get $gate_place $name] gx gy
    set current [dict get $spare_of $name]
    set current_kind [spare_kind $current]
    set best_cost $cost
    set best_move ""
    # Free spares that serve the gate within its reach
    foreach choice [dict get $serves $function] {
      set kind [lindex $choice 0]
      if {![dict exists $free $kind]} {
        continue
      }
      foreach inst [dict get $free $kind] {
        lassign [centre $inst] sx sy
        if {abs($sx - $gx) + abs($sy - $gy) > $reach} {
          continue
        }
        set trial [dict replace $spare_of $name $inst]
        set trial_cost [mapping_cost $trial]
        if {[better $trial_cost $best_cost]} {
          set best_cost $trial_cost
          set best_move [list free $inst]
        }
      }
    }
    # Trades with another gate
    foreach other $order {
      if {$other eq $name} {
        continue
      }
      set theirs [dict get $spare_of $other]
      if {[serving_pins $function [spare_kind $theirs]] eq ""
          || [serving_pins [dict get $node_function $other] $current_kind] eq ""} {
        continue
      }
      lassign [centre $theirs] sx sy
      lassign [centre $current] cx cy
      lassign [dict get $gate_place $other] ox oy
      if {abs($sx - $gx) + abs($sy - $gy) > $reach || abs($cx - $ox) + abs($cy - $oy) > $reach} {
        continue
      }
      set trial [dict replace $spare_of $name $theirs $other $current]
      set trial_cost [mapping_cost $trial]
      if {[better $trial_cost $best_cost]} {
        set best_cost $trial_cost
        set best_move [list trade $other]
      }
    }
    if {$best_move eq ""} {
      continue
    }
    lassign $best_move how target
    if {$how eq "free"} {
      set kind [spare_kind $target]
      dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $target]
      dict lappend free $current_kind $current
      dict set spare_of $name $target
    } else {
      dict set spare_of $name [dict get $spare_of $target]
      dict set spare_of $target $current
    }
    set cost $best_cost
    incr moved
    incr moves
  }
  if {$moved == 0} {
    break
  }
}
set used [lmap entry $used {
  lassign $entry name function spare pins terms place distance
  set spare [dict get $spare_of $name]
  lassign [centre $spare] sx sy
  lassign $place px py
  list $name $function $spare [serving_pins $function [spare_kind $spare]] $terms $place \
    [expr {abs($sx - $px) + abs($sy - $py)}]
}]
puts $eco_report [format "mapping\t%d moves\tlatest D arrival after its clock %.1f ps before, %.1f ps after\tspans %s um before, %s um after" \
  $moves [lindex $first_cost 0] [lindex $cost 0] [microns [lindex $first_cost 1]] [microns [lindex $cost 1]]]
puts "ECO $eco: $moves moves took the estimated latest D arrival after its clock from\
  [lindex $first_cost 0] ps to [lindex $cost 0] ps and the spans from [microns [lindex $first_cost 1]] um to\
  [microns [lindex $cost 1]] um"

# Buffer each new net that a weak spare drives far or to three pins. Unbuffered, a NOR2xp33 that
# drove three groups left a top trial 10 ps short of setup on a port path, and 68 ps to spare with
# a buffer.
set buffered {}
foreach entry $used {
  lassign $entry name function spare pins terms
  if {![string match *xp* [[$spare getMaster] getName]]} {
    continue
  }
  set output [lindex [split [lsearch -inline -regexp $terms {^(Y|QN)=}] =] 1]
  lassign [centre $spare] dx dy
  set sinks 0
  set farthest 0
  foreach other $used {
    foreach term [lindex $other 4] {
      lassign [split $term =] pin value
      if {$value eq $output && $pin ni {Y QN}} {
        lassign [centre [lindex $other 2]] x y
        incr sinks
        set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
      }
    }
  }
  if {[dict exists $readers $output]} {
    foreach point [dict get $readers $output] {
      lassign $point x y
      incr sinks
      set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
    }
  }
  if {$sinks >= 3 || $farthest > $span_limit} {
    lappend buffered [list $output $dx $dy]
  }
}
foreach entry $buffered {
  lassign $entry output dx dy
  set buffer_name eco_buffer_$output
  lassign [take_spare $buffer_name BUF $dx $dy] spare pins distance
  set late ${output}b
  set moved {}
  foreach other $used {
    set other_terms {}
    foreach term [lindex $other 4] {
      lassign [split $term =] pin value
      if {$value eq $output && $pin ni {Y QN}} {
        set term $pin=$late
      }
      lappend other_terms $term
    }
    lappend moved [lreplace $other 4 4 $other_terms]
  }
  set used $moved
  set endpoints [lmap endpoint $endpoints {
    expr {[lindex $endpoint 2] eq $output ? [lreplace $endpoint 2 2 $late] : $endpoint}
  }]
  lappend used [list $buffer_name BUF $spare $pins [list A=$output Y=$late] [list $dx $dy] $distance]
  puts "ECO $eco: net $output buffered by [$spare getName]"
}

global_route -start_incremental

# Make the new nets
set new_nets {}
proc new_net {label} {
  global new_nets block eco
  if {![dict exists $new_nets $label]} {
    set net [odb::dbNet_create $block eco_${eco}_$label]
    if {$net == "NULL"} {
      utl::error FLW 1006 "ECO: cannot make net eco_${eco}_$label."
    }
    dict set new_nets $label $net
  }
  return [dict get $new_nets $label]
}

# Give a value's net at a place
proc value_net {value x y} {
  global leaf_net
  if {[dict exists $leaf_net $value]} {
    return [nearest_copy $value $x $y]
  }
  return [new_net $value]
}

# Wire the spares
set touched {}
puts $eco_report "spares\tgate\tfunction\tspare\tmaster\tx_um\ty_um\tdistance_um"
foreach entry $used {
  lassign $entry name function spare pins terms place distance
  lassign [centre $spare] sx sy
  set values {}
  foreach term $terms {
    lassign [split $term =] pin value
    dict set values $pin $value
  }
  set tie_net ""
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getName] ne "" \
          && [string match spare_*_low [[$iterm getNet] getName]]} {
      set tie_net [$iterm getNet]
    }
  }
  $spare setDoNotTouch 0
  if {$tie_net ne ""} {
    $tie_net setDoNotTouch 0
    lappend touched $tie_net
  }
  foreach {spare_pin gate_pin} $pins {
    if {$gate_pin eq "tie"} {
      continue
    }
    set iterm [$spare findITerm $spare_pin]
    set net [value_net [dict get $values $gate_pin] $sx $sy]
    $iterm disconnect
    $iterm connect $net
    lappend touched $net
  }
  if {$function eq "DFFHQN"} {
    set output [$spare findITerm QN]
    set net [new_net [dict get $values QN]]
  } else {
    set output [$spare findITerm Y]
    set net [new_net [dict get $values Y]]
  }
  $output connect $net
  lappend touched $net
  if {$tie_net ne ""} {
    $tie_net setDoNotTouch 1
  }
  puts $eco_report [format "spare\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $name $function [$spare getName] \
    [[$spare getMaster] getName] [microns $sx] [microns $sy] [microns $distance]]
}

# Tie net of the spare group nearest a point, for a pin held at 0
proc nearest_tie {x y} {
  set best ""
  set best_distance ""
  foreach net [[ord::get_db_block] getNets] {
    if {![string match spare_*_low [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1012 "ECO: the base layout has no spare group's tie net."
  }
  return $best
}

# Move the pins to the new cones, or to a group's tie
foreach entry $endpoints {
  lassign $entry name pin source
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  lassign [centre $inst] x y
  set old [$iterm getNet]
  if {$source eq "tie"} {
    set net [nearest_tie $x $y]
    $net setDoNotTouch 0
  } else {
    set net [value_net $source $x $y]
  }
  $iterm disconnect
  $iterm connect $net
  lappend touched $old $net
  puts $eco_report [format "endpoint\t%s/%s\t%s\t%s" $name $pin [$old getName] [$net getName]]
}

# Take the wires off the touched nets
set names {}
foreach net [lsort -unique $touched] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts $eco_report "rerouted\t[llength $names]\t[join [lsort $names] { }]"
puts "ECO $eco: [llength $used] spares wired, [llength $names] nets to route again"
global_route -end_incremental

# Route with the flow's arguments
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]}]
set ::all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $arguments]
detailed_route {*}$::all_args
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts $eco_report "router\t$violations violations after the first route"
source $::env(LAYOUT_SCRIPTS)/route_clean.tcl

# Fill again, which finds no empty site
proc fill_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
      incr count
    }
  }
  return $count
}
set fill_before [fill_count]
filler_placement $::env(FILL_CELLS)
set fill_after [fill_count]
check_placement
puts $eco_report "fill\t$fill_before\t$fill_after"
puts "ECO $eco: fill cells $fill_before before filling, $fill_after after"
if {$fill_after != $fill_before} {
  utl::warn FLW 1007 "ECO: filling added [expr {$fill_after - $fill_before}] cells, so some site was empty."
}

# Hold the tie nets again
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

close $eco_report
write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO $eco: wrote $::env(RESULTS_DIR)/5_route.odb"
