# ECO 2, second step: the nets whose pins changed, routed in a copy of the database in which every
# other wire is held as special wiring, so that the router cannot make way by moving them. A pin
# that the router cannot reach stops the step with its name.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/common/wire_shapes.tcl
read_db $::env(ECO2_IN)
source_env_var_if_exists FASTROUTE_TCL
set block [ord::get_db_block]

set targets [split [string trim [read [open $::env(ECO2_NETS)]]] "\n"]
set held 0
foreach net [$block getNets] {
  if {[$net getName] in $targets} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[llength $shape] == 7} {
      odb::dbSBox_create $swire {*}[lrange $shape 0 2] NONE
    } else {
      odb::dbSBox_create $swire {*}$shape NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2 route: $held nets held, [llength $targets] nets to route"

global_route -verbose
set drc_report $::env(ECO2_DRC)
file delete $drc_report
utl::teeStringBegin
set route_failed [catch {detailed_route -output_drc $drc_report -verbose 1} route_message]
set route_log [utl::teeStringEnd]
set shut_in [lsort -unique [regexp -all -inline {No access point for [^\s]+} $route_log]]
if {[llength $shut_in]} {
  error "eco2 route: pins without access: [join $shut_in {; }]"
}
if {$route_failed} {
  error "eco2 route: $route_message"
}

set violations 0
if {[file exists $drc_report]} {
  set violations [llength [lsearch -all [split [read [open $drc_report]] "\n"] "violation type*"]]
}
set unrouted {}
foreach name $targets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {$violations || [llength $unrouted]} {
  error "eco2 route: $violations routing violations, [llength $unrouted] nets without wire: $unrouted"
}
write_def $::env(ECO2_OUT)
puts "eco2 route: [llength $targets] nets routed clean"
