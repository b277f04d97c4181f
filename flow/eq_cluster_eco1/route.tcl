# ECO 1, step 4: detailed routing of the new guides, on the routed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# The router finds its ways by the cells' timing, and makes a mess of them without it.
set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]

set drc_report $::env(ECO1_DRC)
detailed_route -output_drc $drc_report -verbose 1
set violations [llength [lsearch -all [split [read [open $drc_report]] "\n"] "violation type*"]]
puts "route: $violations routing violations after detailed routing"

write_db $::env(ECO1_OUT)
