# Placement picture

source $::env(LAYOUT_OUT)/views.tcl
read_def $::env(LAYOUT_OUT)/placed.def

# Drop the supply wires from this copy, since they hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach shape [$port getBPins] {
        odb::dbBPin_destroy $shape
      }
    }
  }
}

# Fit the longer side of the die into 1200 pixels, but keep a row at least one pixel high, since
# the viewer leaves out cells smaller than that
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {min($longer / 1200.0, 0.25)}] $::env(LAYOUT_IMAGE)
puts "Placement picture: wrote $::env(LAYOUT_IMAGE)"

# Draw the spare groups alone, with the macros and ports around them
if {[info exists ::env(LAYOUT_SPARE_IMAGE)]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  save_image -resolution [expr {min($longer / 1200.0, 0.25)}] $::env(LAYOUT_SPARE_IMAGE)
  puts "Placement picture: wrote $::env(LAYOUT_SPARE_IMAGE)"
}
