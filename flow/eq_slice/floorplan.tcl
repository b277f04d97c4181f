# eq_slice floorplan hook

# scan flops in place of plain ones
source [file join [file dirname [info script]] .. common scan.tcl]
scan_swap_flops scan_en
