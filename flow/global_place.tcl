# After global placement: the scan chains by location, then the spare cells off the chains
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir spare_cells.tcl]
