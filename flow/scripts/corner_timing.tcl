# Corner timing

# Read the parasitics with the divider that the file declares
proc read_parasitics {spef} {
  set file [open $spef]
  set divider /
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# Read the corner's views and the routed layout. The clock gates' GCLK arcs are read without
# their when condition, because OpenSTA passes no rising edge through an ICG whose SE is held at 1
# and so leaves the registers behind it untimed in shift, which sign-off times.
suppress_message STA 1212
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach lib $::env(TIMING_LIBS) {
  if {[file extension $lib] eq ".lib"} {
    set file [open $lib]
    set text [read $file]
    close $file
    if {[string first $gate_condition $text] >= 0} {
      set copies [file rootname $::env(TIMING_REPORT)]_liberty
      file mkdir $copies
      set lib [file join $copies [file tail $lib]]
      set file [open $lib w]
      puts -nonewline $file [string map [list $gate_condition {}] $text]
      close $file
    }
  }
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_parasitics $::env(TIMING_SPEF)

# Read the constraints with the clock tree counted as built
source $::env(TIMING_HELPER)
set ::clock_tree_built 1
foreach name {GRADE SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::$name $::env($name)
}
source $::env(TIMING_CONSTRAINTS)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, because a load set after the constraints asked for clock arrivals
# stays unseen until then
read_parasitics $::env(TIMING_SPEF)
set_cmd_units -time ns -capacitance fF -resistance kohm

# Keep the worst end of each check and capture clock, and list every end beside the report
set report [open $::env(TIMING_REPORT) w]
set ends [open $::env(TIMING_REPORT).ends w]
puts $report "timing\t$::env(SIGNOFF_MODE)\t$::env(SIGNOFF_CORNER)"
foreach side {max min} {
  array unset worst
  array unset count
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set clock [get_property $path_end endpoint_clock]
    set group [string map {{ } _} [$path_end check_role]]\t[expr {$clock eq "" ? "none" : [get_name $clock]}]
    set slack [get_property $path_end slack]
    puts $ends [format "%s\t%.6f\t%s" $group $slack [get_full_name [get_property $path_end endpoint]]]
    incr count($group)
    if {![info exists worst($group)] || $slack < [lindex $worst($group) 0]} {
      set worst($group) [list $slack [get_full_name [get_property $path_end endpoint]] \
        [get_full_name [get_property $path_end startpoint]]]
    }
  }
  foreach group [lsort [array names worst]] {
    lassign $worst($group) slack endpoint startpoint
    puts $report [format "slack\t%s\t%.6f\t%d\t%s\t%s" $group $slack $count($group) $endpoint $startpoint]
  }
}

# List the reference registers that the constraints chose
set constraints $::env(TIMING_REPORT).sdc
write_sdc -no_timestamp -digits 6 $constraints
set file [open $constraints]
set references {}
foreach line [split [read $file] \n] {
  if {[regexp {\-clock \[get_clocks (?:\{([^\}]+)\}|([^\]\s]+))\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\]} \
        $line -> clock bare_clock pin bare_pin]} {
    if {$clock eq ""} {
      set clock $bare_clock
    }
    if {$pin eq ""} {
      set pin $bare_pin
    }
    dict set references $clock $pin 1
  }
}
close $file
dict for {clock pins} $references {
  puts $report "reference\t$clock\t[join [dict keys $pins] { }]"
}
puts $report end
close $report

# List, where the route stage asks for them, the hold buffers on each path short of setup and
# every hold buffer's hold slack
if {[info exists ::env(TIMING_HOLD_BUFFERS)] && $::env(TIMING_HOLD_BUFFERS) ne ""} {
  set buffers [open $::env(TIMING_HOLD_BUFFERS) w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(TIMING_SETUP_MARGIN)] {
    set names {}
    foreach point [get_property $path_end points] {
      if {[regexp {^(hold\d+)/Y$} [get_full_name [get_property $point pin]] -> name]} {
        lappend names $name
      }
    }
    puts $buffers [format "path\t%s\t%.6f\t%s" [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack] [join $names " "]]
  }
  foreach inst [get_cells -quiet hold*] {
    set pin [get_pins [get_full_name $inst]/Y]
    puts $buffers [format "hold\t%s\t%.6f" [get_full_name $inst] [get_property $pin slack_min]]
  }
  puts $buffers end
  close $buffers
}
puts $ends end
close $ends
puts "Corner timing: wrote $::env(TIMING_REPORT)"
