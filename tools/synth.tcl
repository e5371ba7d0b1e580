# Synthesis of one level

# Read the arguments
set options [dict create -blackbox {} -partition_lib {} -threads 4 -effort medium -functions {}]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {-top -out -kit -sdc -files} {
  if {![dict exists $options $key]} {
    error "synth.tcl: $key is missing"
  }
}
set top [dict get $options -top]
set out [dict get $options -out]
set kit [dict get $options -kit]
set lib_dir $kit/lib/NLDM
file mkdir $out
puts "synth: $top into $out"

# Find one library file
proc kit_file {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    error "synth.tcl: [llength $found] files match $pattern"
  }
  return [lindex $found 0]
}

# Read slow-corner cells, LVT first, then the macros
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries [kit_file $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib
set library_file [open $out/libraries.txt w]
foreach library $libraries {
  puts "synth: liberty $library"
  puts $library_file [file normalize $library]
  read_liberty $library
}
close $library_file

# Read the partition's timing view, which the proof leaves out and compares at its pins
foreach view [dict get $options -partition_lib] {
  puts "synth: partition view $view"
  read_liberty $view
}

# Read the layers and cell outlines for the wire estimate
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef [kit_file $kit/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $kit/lef/fakeregfile_128x64.lef $kit/lef/fakeram_256x64.lef

# Keep every flop a DFFHQN in LVT, so that each has an SDFH twin for scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}

# Map a functional patch onto the functions of the spare cells alone, in LVT. Every size of such a
# function is free, and the ECO stage maps each gate onto a spare of its function.
set functions [dict get $options -functions]
if {[llength $functions]} {
  puts "synth: cells of the functions $functions alone"
  set_dont_use *
  foreach function $functions {
    unset_dont_use -quiet ${function}x*_ASAP7_75t_L
  }
  unset_dont_use -quiet {TIE*_ASAP7_75t_L ICG*_ASAP7_75t_L}
  set_dont_use -quiet {*x1p*_ASAP7* DFFHQNx2* DFFHQNx3*}
}

# Keep registers and their polarity for the register-by-register checks
set_thread_count [dict get $options -threads]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the sources
set sources {}
set list_file [open [dict get $options -files]]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file
set read_options [list -top $top -ignore_assertions]
foreach box [dict get $options -blackbox] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Build the netlist
synthesize -effort [dict get $options -effort] -stages $out/stages

# Write the reports
report_results > $out/results.txt
report_self_check > $out/self_check.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_register_record $out/registers.tsv

# Count cells by kind
set counts [dict create total 0 flops 0 buffers 0 inverters 0 clock_gates 0 ties 0 macros 0 partitions 0]
set wrong_flops {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_L$} $master]} {
      lappend wrong_flops "[get_full_name $cell] $master"
    }
  } elseif {[regexp {^ICG} $master]} {
    dict incr counts clock_gates
  } elseif {[regexp {^TIE} $master]} {
    dict incr counts ties
  } elseif {[regexp {^fake} $master]} {
    dict incr counts macros
  } elseif {[regexp {^sch_shard} $master]} {
    dict incr counts partitions
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
}
set count_file [open $out/counts.tsv w]
puts $count_file [join [dict keys $counts] \t]
puts $count_file [join [dict values $counts] \t]
close $count_file
puts "synth: counts $counts"

# Stop on a flop that has no scan twin
if {[llength $wrong_flops]} {
  puts "synth: flops without an SDFH twin:\n[join [lrange $wrong_flops 0 19] \n]"
  exit 1
}

write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
