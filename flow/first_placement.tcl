# After the first global placement: spare cells, then the scan chains, which take the spare flops
# by location

# The flow sources hooks inside a procedure, and the spare cell script's procedures share its
# settings as globals, so it runs at the global level.
uplevel #0 [list source [file join [file dirname [info script]] spare_cells.tcl]]
source [file join [file dirname [info script]] scan_stitch.tcl]
