# Auriga-SCH clocks and port budgets

# Clocks
create_clock -name sched_clk -period $sched_period [get_ports sched_clk]
set_clock_uncertainty -setup 34 [get_clocks sched_clk]
set_clock_uncertainty -hold 8 [get_clocks sched_clk]

create_clock -name bus_clk -period $bus_period [get_ports bus_clk]
set_clock_uncertainty -setup 30 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

# The two clocks are asynchronous, but no path joins them: the bus stages and their two scan chains
# are all that bus_clk reaches. No clock group is declared, so a crossing added by mistake shows up
# as a timed path and in the crossing check.

# Hold scan_en by case analysis (0 in func, 1 in shift), so that each mode times only its own side
# of the scan muxes and of the clock gates' test enables.
set_case_analysis $scan_enable [get_ports scan_en]

# Drivers and loads
# Set port_drivers to 0 when a timing view is written, because its arcs would else include the driver.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros twice as much, because the kit gives them a typical view only. The shards' link
# stores are derated too where their library is loaded, for flat timing of the whole block.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
if {[llength [get_lib_cells -quiet */fakeram_256x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set sched_outside [at_mean_arrival sched_clk]
set bus_outside [at_mean_arrival bus_clk]

# Flat timing names the reference registers itself (port_reference), because its mean over every
# register would take in the shards' registers, which the top's own timing leaves out as blocks
if {[info exists ::port_reference]} {
  set sched_outside [list -clock sched_clk -reference_pin [get_pins [dict get $::port_reference sched_clk]]]
  set bus_outside [list -clock bus_clk -reference_pin [get_pins [dict get $::port_reference bus_clk]]]
}

# Core-cluster links, north edge
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$sched_outside -max 615 $core_inputs
set_input_delay {*}$sched_outside -min 0 $core_inputs
set_output_delay {*}$sched_outside -max 615 $core_outputs
set_output_delay {*}$sched_outside -min 0 $core_outputs

# NIC ingress links, south edge
set nic_inputs [get_ports -filter "direction == input" nic_*]
set nic_outputs [get_ports -filter "direction == output" nic_*]
set_input_delay {*}$sched_outside -max 450 $nic_inputs
set_input_delay {*}$sched_outside -min 0 $nic_inputs
set_output_delay {*}$sched_outside -max 450 $nic_outputs
set_output_delay {*}$sched_outside -min 0 $nic_outputs

# Pass-through bus, west to east
set_input_delay {*}$bus_outside -max 450 [get_ports pbus_in*]
set_input_delay {*}$bus_outside -min 0 [get_ports pbus_in*]
set_output_delay {*}$bus_outside -max 450 [get_ports pbus_out*]
set_output_delay {*}$bus_outside -min 0 [get_ports pbus_out*]

# Scan chains, by clock: bits 10 and 9 are the bus chains, the rest run on sched_clk
set bus_scan_in [get_ports {scan_in[9] scan_in[10]}]
set bus_scan_out [get_ports {scan_out[9] scan_out[10]}]
set sched_scan_in [delete_from_list [get_ports scan_in*] $bus_scan_in]
set sched_scan_out [delete_from_list [get_ports scan_out*] $bus_scan_out]

# Give the scan ports the south edge budget in both modes
set_input_delay {*}$sched_outside -max 450 $sched_scan_in
set_input_delay {*}$sched_outside -min 0 $sched_scan_in
set_output_delay {*}$sched_outside -max 450 $sched_scan_out
set_output_delay {*}$sched_outside -min 0 $sched_scan_out
set_input_delay {*}$bus_outside -max 450 $bus_scan_in
set_input_delay {*}$bus_outside -min 0 $bus_scan_in
set_output_delay {*}$bus_outside -max 450 $bus_scan_out
set_output_delay {*}$bus_outside -min 0 $bus_scan_out

# Reset
# sched_rst_n is asynchronous at the pin and reaches only the first stage of the reset synchronizer.
# Its input delay only makes it a timed start point, so it names the clock without a reference pin,
# whose tree latency would else count against the bound. The maximum delay of one functional
# sched_clk period replaces the clock's requirement and keeps the pin buffer and wire short, and hold
# is left out because an input that can change at any time cannot meet it.
set_input_delay -clock sched_clk 0 [get_ports sched_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports sched_rst_n] $sched_func_period
set_false_path -hold -from [get_ports sched_rst_n]
