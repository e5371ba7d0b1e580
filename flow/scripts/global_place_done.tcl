# After global placement

# Stitch the chains first, so that no spare flop joins one
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
