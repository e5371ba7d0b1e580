# Hand-off constraints, one corner

set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

# Load the final layout at one corner
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints as sign-off does, with the tree built and the clocks propagated
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $::env(HANDOFF_ROLE)
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
foreach {name value} $::env(HANDOFF_VARS) { set ::$name $value; set ::env($name) $value }
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Write the constraints as the timer holds them
write_sdc -no_timestamp -digits 6 $out.sdc

puts "handoff: wrote $out.sdc"
