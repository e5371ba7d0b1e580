# Flat timing of the top and its shards

set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set shards {u_shard0 u_shard1 u_shard2 u_shard3}

# Read both corners' libraries
define_corners slow fast
foreach lib $::env(FLAT_LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLAT_LIBS_FAST) {
  read_liberty -corner fast $lib
}

# Link the top over the shard's own netlist
read_verilog $::env(FLAT_SHARD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design auriga_sch
puts "flat: linked [llength [get_cells -hierarchical *]] instances"

# Annotate the top and each shard instance
foreach corner {slow fast} {
  set top_spef $::env(FLAT_TOP_SPEF_[string toupper $corner])
  if {$top_spef ne ""} {
    read_spef -corner $corner $top_spef
  }
  foreach shard $shards {
    read_spef -corner $corner -path $shard $::env(FLAT_SHARD_SPEF_[string toupper $corner])
  }
  puts "flat: parasitics read for the $corner corner"
}

# Apply the mode's constraints with the tree as built, so that port budgets count from the mean
# arrival at the port registers
set ::clock_tree_built 1

# Find each clock's reference register among the top's own registers. The top's sign-off takes the
# port budgets from their mean arrival, with the shards as blocks, while the mean over the flat
# design would take in the shards' registers, which come up to 50 ps earlier at the fast corner.
# The constraints use the register found here in place of their own mean.
foreach clock {sched_clk bus_clk} {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set ::port_reference {}
foreach clock {sched_clk bus_clk} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_shard* $name] || [get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    foreach corner {slow fast} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first "($clock ^) r " $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length "($clock ^) r "]}] end] %f:%f early late] == 2} {
        dict set arrivals $corner $name [expr {($early + $late) / 2.0}]
      }
    }
  }
  set gaps {}
  dict for {corner pins} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    dict for {name time} $pins {
      dict lappend gaps $name [expr {abs($time - $mean)}]
    }
    puts [format "flat: %s mean arrival %.1f ps at the %s corner over %d top registers" $clock $mean $corner [dict size $pins]]
  }
  set ranked [lsort -real -index 0 [lmap {name values} $gaps {list [tcl::mathfunc::max {*}$values] $name}]]
  if {[llength $ranked] == 0} {
    error "flat: no register of the top on $clock"
  }
  dict set ::port_reference $clock [lindex $ranked 0 1]
  puts "flat: $clock port budgets count from [lindex $ranked 0 1]"
}

read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "flat: $mode constraints read"

# Stop on an unclocked register or an unconstrained endpoint. Input ports that the logic ignores
# (unused ingress word bits) are listed as endpoints too, and are passed over.
utl::redirectStringBegin
check_setup -verbose
set setup_messages [utl::redirectStringEnd]
set unloaded 0
set problems {}
foreach line [split $setup_messages \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    incr unloaded
    continue
  }
  lappend problems $name
}
puts "flat: setup check, $unloaded input ports without a load"
if {[llength $problems] > 0} {
  puts $setup_messages
  error "flat: constraint setup check found [llength $problems] problems, first: [lindex $problems 0]"
}

# Report slack at each corner
set out [open $report w]
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $report.$corner.setup
  report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $report.$corner.hold
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  set setup_tns [total_negative_slack -corner $corner -max]
  set hold_tns [total_negative_slack -corner $corner -min]
  puts $out "$mode $corner setup [format %.1f $setup] tns [format %.1f $setup_tns] hold [format %.1f $hold] tns [format %.1f $hold_tns]"
  puts "flat: $mode $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"

  # Split off register to register paths, which the port budgets do not move
  foreach side {max min} {
    set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -path_delay $side -corner $corner -sort_by_slack]
    set inner($side) [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts $out "$mode $corner registers setup $inner(max) hold $inner(min)"
  puts "flat: $mode $corner register to register setup $inner(max) ps, hold $inner(min) ps"
}

close $out

# Fail on a driven net that the parasitics missed. Drivers of unused macro bits, adder carries
# and input bits have no load and no parasitics, and are passed over.
report_parasitic_annotation -report_unannotated > $report.annotation
set handle [open $report.annotation]
set lines [split [read $handle] \n]
close $handle
set missed {}
set listed 0
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend missed $name
  }
}
puts "flat: $listed unannotated drivers listed, [llength $missed] of them with loads"
if {[llength $missed] > 0} {
  error "flat: [llength $missed] loaded nets have no parasitics, first: [lindex $missed 0]"
}
