# Flat static IR drop

set_thread_count $::env(FLAT_IR_THREADS)
set nets $::env(FLAT_IR_NETS)
set volts $::env(FLAT_IR_VOLTS)

# Read the kit and the flat layout
foreach lef $::env(FLAT_IR_LEFS) {
  read_lef $lef
}
read_def $::env(FLAT_IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set instances [$block getInsts]
puts "flat_ir: [llength $instances] instances read"

# Set each layer's resistance
set handle [open $::env(FLAT_IR_RESISTANCE)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name ohms
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "flat_ir: layer $name is not in the kit"
  }
  $layer setResistance $ohms
}
close $handle

# Tie the cells' supply pins to their nets
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "flat_ir: no net $name"
  }
  if {[$net getSigType] eq "GROUND"} {
    add_global_connection -net $name -pin_pattern "^${name}\$" -ground
    set_pdnsim_net_voltage -net $name -voltage 0
  } else {
    add_global_connection -net $name -pin_pattern "^${name}\$" -power
    set_pdnsim_net_voltage -net $name -voltage $volts
  }
}
global_connect

# Load every instance with its own power
# The names keep the DEF's backslashes, so each line is split on the tab and never read as a list.
set count 0
set total 0.0
set handle [open $::env(FLAT_IR_POWER)]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set watts [lindex $fields 1]
  if {[$block findInst $name] eq "NULL"} {
    error "flat_ir: no instance $name"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  incr count
  set total [expr {$total + $watts}]
}
close $handle
puts "flat_ir: power set on $count of [llength $instances] instances, [format %.9e $total] W"

# Solve each net
set_debug_level PSM resistance 1
foreach name $nets {
  puts "flat_ir: solving $name"
  analyze_power_grid -net $name -voltage_file $name.voltage.csv -enable_em -em_outfile $name.current.csv
  puts "flat_ir: solved $name"
}
puts "flat_ir: done"
