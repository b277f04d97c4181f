# Plain flops become scan flops once the slices have their places. The reset synchronizers keep
# their asynchronous flops, which have no scan twin.

source [file join $::env(PROJECT_ROOT) flow common scan.tcl]
scan_swap_flops scan_en
