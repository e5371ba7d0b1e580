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

# Restate the clock pin's minimum period as the period less the worst slack of the shard's own register
# paths. The writer's own figure in the slow view is the constraint period less 4 ppm whatever the
# slack, and port paths stay out because the top times them through the view's arcs.
set clocks [all_clocks]
set least [format %.5f [sta::time_sta_ui [sta::find_clk_min_period [lindex $clocks 0] 0]]]
set channel [open $liberty_file]
set liberty [read $channel]
close $channel
set pattern {(timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[^"]*("\);)}
set groups [regsub -all $pattern $liberty "\\1$least\\2$least\\3" liberty]
if {[llength $clocks] != 1 || $groups != 1} {
  utl::error FLW 991 "Expected one clock and one minimum period in $liberty_file, found [llength $clocks] and $groups."
}
set channel [open $liberty_file w]
puts -nonewline $channel $liberty
close $channel
puts "Abstract: minimum period $least at corner $::env(CORNER)"

# Write the LEF with the slow view, and the registers' mean clock insertion, with which the top lines
# up its own registers
if {$view == "slow"} {
  set insertion [mean_clock_arrival [get_name [lindex $clocks 0]]]
  set channel [open $out/$::env(DESIGN_NAME)_insertion.txt w]
  puts $channel [format %.3f $insertion]
  close $channel
  puts [format "Abstract: registers' mean clock insertion %.1f ps at corner %s" $insertion $::env(CORNER)]
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
  puts "Abstract: wrote $out/$::env(DESIGN_NAME).lef"
}
