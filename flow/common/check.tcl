# CI checks of a global placement in one mode; any fault ends the run with an error

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set mode $::env(CHECK_MODE)
set faults {}
proc fault {text} {
  upvar #0 faults faults
  lappend faults $text
  puts "FAULT: $text"
}

# SDC: each query must find an object. The queries are wrapped while the file is read.
set ::queries_without_match {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $query ::check_original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::check_original_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::queries_without_match "QUERY $args"
    }
    return $found
  }]
}
source $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $query ""
  rename ::check_original_$query $query
}
foreach miss $::queries_without_match {
  fault "$mode SDC: $miss matches nothing"
}

# Unconstrained endpoints. Under shift, OpenSTA passes no clock edge through a clock gate whose
# test enable is held at 1, so the registers behind the gates look unclocked; that mode is left out.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {$mode eq "func"} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  set lines [lmap line [split [string trim $text] "\n"] { expr {[string trim $line] eq "" ? [continue] : $line} }]
  if {[llength $lines]} {
    fault "unconstrained endpoints:\n[join [lrange $lines 0 20] \n]"
  }
}

# Macros: placed and locked, inside the core, pins on the routing tracks, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  set off_track {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        set grid [$block findTrackGrid $layer]
        set shape [odb::Rect]
        $shape init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $shape
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set tracks [$grid getGridY]
        } else {
          set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set tracks [$grid getGridX]
        }
        if {[lsearch -sorted -integer $tracks $centre] < 0} {
          lappend off_track [[$iterm getMTerm] getName]
        }
      }
    }
  }
  if {[llength $off_track]} {
    fault "macro $name has [llength $off_track] pins off their layer's tracks, such as [lindex $off_track 0]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] < [$second getName] && [[[$first getBBox] getBox] overlaps [[$second getBBox] getBox]]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supply pins: every one tied to a supply net, and the supply grid joined to every macro
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fault "supply net $net: $message"
  }
}

if {[llength $faults]} {
  error "[llength $faults] faults in the $mode checks of the global placement"
}
puts "All $mode checks of the global placement passed."
