# Routed layout picture

source $::env(LAYOUT_OUT)/views.tcl
read_def $::env(LAYOUT_OUT)/final/$::env(LAYOUT_LEVEL).def

# Fit the longer side of the die into 1600 pixels
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
# Leave out the M8 and M9 mesh, which would hide every signal layer of the top
save_image -resolution [expr {min($longer / 1600.0, 0.25)}] \
  -display_option {Layers/M8 false} -display_option {Layers/V8 false} \
  -display_option {Layers/M9 false} $::env(LAYOUT_IMAGE)
puts "Route picture: wrote $::env(LAYOUT_IMAGE)"
