# Block abstract

# Read the constraints without the port drivers, which the timing model would count into every arc
set abstract_sdc [open $::env(RESULTS_DIR)/6_abstract.sdc w]
puts $abstract_sdc "set ::clock_tree_built 1"
puts $abstract_sdc "set port_drivers 0"
puts $abstract_sdc "source $::env(LAYOUT_CONSTRAINTS)"
close $abstract_sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_abstract.sdc
set_propagated_clock [all_clocks]

# Time on the final layout's extracted wires. An extraction in this session would reach the layout's
# database but not the timer, and every arc of the view would then leave the wires out.
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write one corner's view in each session, since a view written with several corners loaded takes
# the slow clock-to-output
set out $::env(LAYOUT_OUT)
set view $::env(ABSTRACT_VIEW)
set liberty_file $out/$::env(DESIGN_NAME)_$view.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view $liberty_file
puts "Abstract: wrote $liberty_file at corner $::env(CORNER)"

# Restate each clock pin's minimum period as its clock's period less the worst slack of the block's
# own register paths on that clock. The writer's own figure in the slow view is the constraint period
# less 4 ppm whatever the slack, and port paths stay out because the level above times them through
# the view's arcs.
set least {}
foreach clock [all_clocks] {
  set period [format %.5f [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]]
  foreach source [get_property $clock sources] {
    dict set least [get_full_name $source] $period
  }
}
set channel [open $liberty_file]
set liberty [read $channel]
close $channel
set pattern {(related_pin : "([^"]+)";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[^"]*("\);)}
set restated {}
set rest 0
set written ""
while {[regexp -indices -start $rest $pattern $liberty whole before pin middle after]} {
  set name [string range $liberty {*}$pin]
  if {![dict exists $least $name] || [lsearch -exact $restated $name] >= 0} {
    utl::error FLW 991 "The minimum period of $name in $liberty_file belongs to no clock of the constraints, or comes twice."
  }
  set value [dict get $least $name]
  append written [string range $liberty $rest [expr {[lindex $whole 0] - 1}]] \
    [string range $liberty {*}$before] $value [string range $liberty {*}$middle] $value \
    [string range $liberty {*}$after]
  set rest [expr {[lindex $whole 1] + 1}]
  lappend restated $name
  puts "Abstract: minimum period of $name $value at corner $::env(CORNER)"
}
append written [string range $liberty $rest end]
if {[llength $restated] == 0 || [llength $restated] != [dict size $least]} {
  utl::error FLW 991 "Expected a minimum period for each of the clock pins [dict keys $least] in $liberty_file, found one for [llength $restated]: $restated."
}
set channel [open $liberty_file w]
puts -nonewline $channel $written
close $channel

# Write the LEF with the slow view, and for a block of one clock its registers' mean clock insertion,
# with which the top lines up its own registers
set clocks [all_clocks]
if {$view == "slow"} {
  if {[llength $clocks] == 1} {
    set insertion [mean_clock_arrival [get_name [lindex $clocks 0]]]
    set channel [open $out/$::env(DESIGN_NAME)_insertion.txt w]
    puts $channel [format %.3f $insertion]
    close $channel
    puts [format "Abstract: registers' mean clock insertion %.1f ps at corner %s" $insertion $::env(CORNER)]
  }
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
  puts "Abstract: wrote $out/$::env(DESIGN_NAME).lef"
}
