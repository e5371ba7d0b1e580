# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set skip_pattern [expr {[info exists ::env(SCAN_SKIP_PATTERN)] ? $::env(SCAN_SKIP_PATTERN) : ""}]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port == "NULL"} {
  utl::error FLW 911 "No scan_en port."
}
set enable_net [$enable_port getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Collect the flops
set flops {}
set untwinned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
  } elseif {[string match DFF* $master]} {
    lappend untwinned "[$inst getName] ($master)"
  }
}
if {[llength $untwinned] > 0} {
  utl::error FLW 912 "Flops without a scan twin: [lrange $untwinned 0 9]"
}

# Replace each flop by its scan twin on the same nets
set swapped 0
set skipped {}
foreach entry $flops {
  lassign $entry inst twin_name
  set name [$inst getName]
  if {$skip_pattern != "" && [string match $skip_pattern $name]} {
    lappend skipped $name
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin == "NULL"} {
    utl::error FLW 913 "Scan twin $twin_name not loaded."
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

# Report the swap
puts "Scan swap: $swapped flops replaced by scan flops, [llength $skipped] left plain"
foreach name $skipped {
  puts "Scan swap: left plain $name"
}
if {$skip_pattern != "" && [llength $skipped] == 0} {
  utl::error FLW 914 "No flop matches $skip_pattern."
}

# Store the level's repair settings in the design, where every later stage reads them
if {[info exists ::env(LAYOUT_REPAIR_SETTINGS)] && $::env(LAYOUT_REPAIR_SETTINGS) ne ""} {
  source $::env(LAYOUT_REPAIR_SETTINGS)
}
