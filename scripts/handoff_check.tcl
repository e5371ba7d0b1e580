# Hand-off timing, one mode and corner

set out $::env(CHECK_OUT)

# Read the hand-off views
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# Time recovery, removal and clock gating checks too, as sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write the constraints as read, in sign-off's units
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $out.sdc

# List the drivers without parasitics
report_parasitic_annotation -report_unannotated > $out.parasitics

# Count the unannotated drivers whose nets reach a load, since an unconnected output has no wire
set listing [open $out.parasitics]
set loaded 0
foreach line [split [read $listing] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq ""} { incr loaded; continue }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { incr loaded }
}
close $listing

# Report the worst paths and slack
report_checks -path_delay max -format full_clock_expanded -digits 4 > $out.setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $out.hold.rpt
set result [open $out.slack w]
puts $result "setup [format %.6f [worst_slack -max]]"
puts $result "hold [format %.6f [worst_slack -min]]"
puts $result "unannotated $loaded"
close $result
puts "check: wrote $out.slack"
