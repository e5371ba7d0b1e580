# Scan chain stitching

set block [ord::get_db_block]

proc clock_source {net} {
  for {set hop 0} {$hop < 64 && $net != "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 921 "No port $name."
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Free an output port from the constant that the netlist ties it to
proc release_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 922 "No port $name."
  }
  set old [$bterm getNet]
  if {$old == "NULL"} {
    return $bterm
  }
  $bterm disconnect
  if {[llength [$old getBTerms]] > 0} {
    return $bterm
  }
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      return $bterm
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach driver $drivers {
    if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $old
  return $bterm
}

# Move a port to the bottom edge near a place, on a track of its layer and clear of the pins there
proc move_port {block name x_dbu} {
  set bterm [$block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set spacing [expr {2 * ([lindex $tracks 1] - [lindex $tracks 0])}]
  set taken {}
  foreach other [$block getBTerms] {
    if {$other == $bterm} {
      continue
    }
    foreach pin [$other getBPins] {
      foreach shape [$pin getBoxes] {
        if {[$shape getTechLayer] == $layer && [$shape yMin] == [$box yMin]} {
          lappend taken [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
      }
    }
  }
  set nearest 0
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {abs([lindex $tracks $index] - $x_dbu) < abs([lindex $tracks $nearest] - $x_dbu)} {
      set nearest $index
    }
  }
  set x ""
  for {set index $nearest} {$index < [llength $tracks]} {incr index} {
    set candidate [lindex $tracks $index]
    set clear 1
    foreach centre $taken {
      if {abs($centre - $candidate) < $spacing} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set x $candidate
      break
    }
  }
  if {$x == ""} {
    utl::error FLW 928 "No free track for port $name."
  }
  set dbu [$block getDbUnitsPerMicron]
  place_pin -pin_name $name -layer [$layer getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double([$box yMin] + $height / 2) / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}

# Sort the flops of each clock by location
set dbu [$block getDbUnitsPerMicron]
set chain_limit $::env(SCAN_CHAIN_LIMIT)
array set domain_flops {}
set unknown {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock == ""} {
    lappend unknown [$inst getName]
    continue
  }
  set box [$inst getBBox]
  lappend domain_flops($clock) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $unknown] > 0} {
  utl::error FLW 923 "[llength $unknown] scan flops with no traceable clock port, such as [lrange $unknown 0 4]."
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set planned {}
foreach plan $::env(SCAN_CHAINS) {
  lassign [split $plan :] clock chains first
  lappend planned $clock
  if {![info exists domain_flops($clock)]} {
    utl::error FLW 924 "No scan flops on clock $clock."
  }
  set flops [lsort -integer -index 1 $domain_flops($clock)]
  set count [llength $flops]
  if {$count > $chains * $chain_limit} {
    utl::error FLW 925 "$count flops on $clock do not fit $chains chains of $chain_limit."
  }

  # Cut into strips west to east, one a chain
  for {set chain 0} {$chain < $chains} {incr chain} {
    set begin [expr {$chain * $count / $chains}]
    set end [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $begin $end]

    # Run north along the west half and back south along the east half
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    set port [expr {$first + $chain}]
    set previous [port_net $block "scan_in\[$port\]"]
    set index 0
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [output_net $block [$flop findITerm QN] "scan_${port}_$index"]
      incr index
    }
    [release_port $block "scan_out\[$port\]"] connect $previous
    set head [[lindex $order 0 0] getName]
    set tail [[lindex $order end 0] getName]

    # Put the chain's ports under its two ends where the level asks for it, because the pin placer
    # saw these ports unconnected and bunched them at one corner
    if {[info exists ::env(SCAN_PORTS_AT_CHAINS)] && $::env(SCAN_PORTS_AT_CHAINS)} {
      move_port $block "scan_in\[$port\]" [lindex $order 0 1]
      move_port $block "scan_out\[$port\]" [lindex $order end 1]
    }
    puts $report "chain $port clock $clock flops [llength $order] first $head last $tail"
    puts "Scan stitch: chain $port on $clock, [llength $order] flops"
  }
}
foreach clock [array names domain_flops] {
  if {[lsearch -exact $planned $clock] < 0} {
    utl::error FLW 926 "Scan flops on $clock, which has no chains planned."
  }
}

# Pass block chains straight to the top ports
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  lassign [split $::env(SCAN_BLOCK_CHAINS) :] block_master chains first
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $block_master && [regexp {(\d+)$} [$inst getName] -> number]} {
      lappend blocks [list $number $inst]
    }
  }
  if {[llength $blocks] == 0} {
    utl::error FLW 927 "No instance of $block_master."
  }
  foreach entry [lsort -integer -index 0 $blocks] {
    lassign $entry number inst
    for {set chain 0} {$chain < $chains} {incr chain} {
      set port [expr {$first + $number * $chains + $chain}]
      set scan_in [$inst findITerm "scan_in\[$chain\]"]
      set scan_out [$inst findITerm "scan_out\[$chain\]"]
      set in_net [port_net $block "scan_in\[$port\]"]
      if {[$scan_in getNet] != $in_net} {
        $scan_in disconnect
        $scan_in connect $in_net
      }
      set out_port [$block findBTerm "scan_out\[$port\]"]
      if {$out_port == "NULL" || [$scan_out getNet] == "NULL" || [$out_port getNet] != [$scan_out getNet]} {
        [release_port $block "scan_out\[$port\]"] connect \
          [output_net $block $scan_out "[$inst getName]_scan_out_$chain"]
      }
      puts $report "chain $port block [$inst getName] chain $chain"
    }
    puts "Scan stitch: [$inst getName] chains on ports $first + $number x $chains"
  }
}
close $report
