# Shard clocks and port budgets

# Clock
create_clock -name sched_clk -period $sched_period [get_ports sched_clk]
set_clock_uncertainty -setup 34 [get_clocks sched_clk]
set_clock_uncertainty -hold 8 [get_clocks sched_clk]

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

# Derate the macros twice as much, because the kit gives them a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set sched_outside [at_mean_arrival sched_clk]

# Every port meets a top register, flop to flop. The top side takes 616 ps at either grade for its
# register, the wire across the channel and its pin buffer, because none of these shrinks with the
# period. The shard keeps the rest, 504 ps at 893 MHz and 436.6 ps at 950 MHz (470 and 402.6 ps
# after uncertainty). The same figures hold in shift.
set shard_inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$sched_outside -max 616 $shard_inputs
set_input_delay {*}$sched_outside -min 0 $shard_inputs
set_output_delay {*}$sched_outside -max 616 [all_outputs]
set_output_delay {*}$sched_outside -min 0 [all_outputs]
