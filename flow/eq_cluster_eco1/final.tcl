# ECO 1, step 6: fill, supply connections and the checks of the routed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# routing rules and opens on the whole design, and antennas
source $::env(ECO1_CHECKS)
# every signal net with a driver and a load has wire
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "final: [llength $unrouted] nets without wire: [lrange $unrouted 0 9]"
}
set antenna_violations [check_antennas -report_file $::env(ECO1_ANTENNAS)]
puts "final: $antenna_violations antenna violations"
if {$antenna_violations} {
  error "final: $antenna_violations antenna violations"
}

write_db $::env(ECO1_OUT)

# The GDS is streamed from a DEF without the routing blockages over the slices, as the flow's own.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO1_OUT_DEF)
