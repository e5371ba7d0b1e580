# Final timing

# Extract the routed layout from its DEF as sign-off does, in a session of its own
set timing_dir $::env(LAYOUT_OUT)/timing
file mkdir $timing_dir
set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/6_signoff.odb
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/6_signoff.spef
exec $::env(TIMING_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  $::env(LAYOUT_SCRIPTS)/extract_spef.tcl >@ stdout 2>@ stderr

# Read those parasitics into every corner here, since one read annotates a single corner
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  read_spef -corner $scene $::env(EXTRACT_SPEF)
}
source $::env(LAYOUT_SCRIPTS)/stage_report.tcl

# Time each mode and corner in a session of its own, which picks the port budgets' reference
# registers from that corner's clock arrivals after the parasitics are read, as sign-off does.
# The three corners of a mode run side by side.
proc running {pid} {
  if {[catch {open /proc/$pid/stat} file]} {
    return 0
  }
  set state [lindex [split [read $file]] 2]
  close $file
  return [expr {$state ne "Z"}]
}

set report [open $::env(LAYOUT_OUT)/final.rpt a]
puts $report "final, one mode and corner a session, on sign-off's extraction:"
set ::env(TIMING_DB) $::env(EXTRACT_ODB)
set ::env(TIMING_SPEF) $::env(EXTRACT_SPEF)
set threads [expr {max(1, $::env(NUM_CORES) / 2)}]
foreach {mode constraints} $::env(TIMING_MODES) {
  set sessions {}
  foreach {corner role libs} [list SS slow $::env(SLOW_LIB_FILES) TT typical $::env(TYPICAL_LIB_FILES) \
                                FF fast $::env(FAST_LIB_FILES)] {
    set ::env(TIMING_LIBS) $libs
    set ::env(TIMING_CONSTRAINTS) $constraints
    set ::env(TIMING_REPORT) $timing_dir/${mode}_$corner.rpt
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) $role
    file delete $::env(TIMING_REPORT)
    set pid [exec $::env(TIMING_EXE) -no_init -no_splash -threads $threads -exit \
      $::env(LAYOUT_SCRIPTS)/corner_timing.tcl > $timing_dir/${mode}_$corner.log 2>@1 &]
    lappend sessions $corner $pid
  }
  foreach {corner pid} $sessions {
    while {[running $pid]} {
      after 2000
    }
  }

  # Copy each session's worst slack of each group, and stop on a session that did not finish
  foreach {corner pid} $sessions {
    set name $timing_dir/${mode}_$corner.rpt
    if {![file exists $name]} {
      utl::error FLW 991 "Final timing: no report from the $mode $corner session (see $timing_dir/${mode}_$corner.log)."
    }
    set file [open $name]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines end] ne "end"} {
      utl::error FLW 992 "Final timing: the $mode $corner report is cut short (see $timing_dir/${mode}_$corner.log)."
    }
    foreach line $lines {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "slack"} {
        lassign $fields - check clock slack count endpoint
        set line [format "  %-5s %s %-12s %-9s %9.3f ps, %5d ends, at %s" $mode $corner $check $clock \
          [expr {$slack * 1000.0}] $count $endpoint]
        puts $report $line
        puts "Final timing: $line"
      }
    }
  }
}
close $report
