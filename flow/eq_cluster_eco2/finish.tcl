# ECO 2, last step: the routes of the changed nets from the routed copy taken into the edited
# database, statement by statement as the DEF gives them. No cell is added, moved or resized, and
# the fill stays as it is.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO2_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set targets [split [string trim [read [open $::env(ECO2_NETS)]]] "\n"]

# routes of the named nets, each statement a path of its own
proc def_routes {file names} {
  set text [read [open $file]]
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "eco2 finish: no NETS section in $file"
  }
  set routes {}
  foreach entry [split [string range $text $start $end] ";"] {
    set entry [string range $entry [string first "-" $entry] end]
    if {![regexp {^-\s+(\S+)} $entry -> name]} {
      continue
    }
    set name [string map {\\ ""} $name]
    if {$name ni $names} {
      continue
    }
    set body [regsub -all {\s+} $entry " "]
    set position [string first "+ ROUTED " $body]
    if {$position < 0} {
      error "eco2 finish: $name has no route in $file"
    }
    set statements [string range $body [expr {$position + 9}] end]
    # a clock net's rule and use follow its route
    regsub {\s*\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT) .*$} $statements "" statements
    if {[string first "+" $statements] >= 0} {
      error "eco2 finish: $name has more than a route in $file"
    }
    dict set routes $name [split [string trim [regsub -all { NEW } $statements "\n"]] "\n"]
  }
  return $routes
}

proc add_statement {encoder statement} {
  upvar #0 tech tech block block
  set tokens [regsub -all {[()]} $statement " "]
  set layer [$tech findLayer [lindex $tokens 0]]
  if {$layer eq "NULL"} {
    error "eco2 finish: no layer in '$statement'"
  }
  set rest [lrange $tokens 1 end]
  if {[lindex $rest 0] eq "TAPER" || [lindex $rest 0] eq "TAPERRULE"} {
    error "eco2 finish: unread route rule in '$statement'"
  }
  $encoder newPath $layer ROUTED
  set x ""
  set y ""
  while {[llength $rest]} {
    set rest [lassign $rest word]
    if {$word eq "RECT"} {
      lassign $rest dx1 dy1 dx2 dy2
      set rest [lrange $rest 4 end]
      $encoder addRect $dx1 $dy1 $dx2 $dy2
    } elseif {[string is integer -strict $word] || $word eq "*"} {
      set rest [lassign $rest second]
      set x [expr {$word eq "*" ? $x : $word}]
      set y [expr {$second eq "*" ? $y : $second}]
      $encoder addPoint $x $y
    } elseif {[set via [$tech findVia $word]] ne "NULL"} {
      $encoder addTechVia $via
    } elseif {[set via [$block findVia $word]] ne "NULL"} {
      $encoder addVia $via
    } else {
      error "eco2 finish: unread word '$word' in '$statement'"
    }
  }
}

set routes [def_routes $::env(ECO2_ROUTES) $targets]
set encoder [odb::dbWireEncoder]
foreach name $targets {
  set net [$block findNet $name]
  if {![dict exists $routes $name] || [$net getWire] ne "NULL"} {
    error "eco2 finish: no route for $name, or it has one already"
  }
  $encoder begin [odb::dbWire_create $net]
  foreach statement [dict get $routes $name] {
    add_statement $encoder $statement
  }
  $encoder end
}
global_connect
source_env_var_if_exists POST_ECO2_TCL

set antenna_violations [check_antennas -report_file $::env(ECO2_ANTENNAS)]
set routed [design_is_routed]
puts "eco2 finish: [llength $targets] nets wired, routed $routed, $antenna_violations antenna violations"
write_db $::env(ECO2_OUT)
file copy -force $::env(ECO2_SDC) $::env(ECO2_OUT_SDC)

# The GDS is streamed from a DEF without the routing blockages, as the flow's own.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO2_OUT_DEF)
if {!$routed || $antenna_violations} {
  error "eco2 layout not clean: routed $routed, $antenna_violations antenna violations"
}
