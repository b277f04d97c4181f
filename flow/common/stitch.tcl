# Scan chains by location, after the first global placement

source [file join [file dirname [info script]] scan.tcl]
scan_stitch_chains $::env(SCAN_CHAINS)
global_connect
estimate_parasitics -placement
