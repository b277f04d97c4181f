# ECO 1, step 3: incremental global routing of the nets whose pins changed or moved
#
# The incremental router follows the changes that it sees happen, so each listed net loses its
# wires and has its pins taken off and put back within the incremental session.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# The router finds its ways by the cells' timing, and makes a mess of them without it.
set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]
source_env_var_if_exists FASTROUTE_TCL

set block [ord::get_db_block]
set file [open $::env(ECO1_NETS)]
set names [lsearch -all -inline -not -exact [split [read $file] "\n"] {}]
close $file

pin_access
global_route -start_incremental
set wired 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "grt: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $::env(ECO1_CONGESTION)
puts "grt: [llength $names] nets routed again, $wired of them had wires"

write_db $::env(ECO1_OUT)
