# Pins of a spare flop that are not tied. A spare flop (spare_*) is taken as tied when its CLK, D,
# SE and SI are each on a net that a tie cell alone drives, with no port on it.

proc untied_pins {cell} {
  set untied {}
  foreach name {CLK D SE SI} {
    set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]]
    if {![llength $net] || [llength [get_ports -quiet -of_objects $net]]} {
      lappend untied $name
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || ![regexp {^TIE(HI|LO)x1_ASAP7_75t_} \
        [get_property [get_cells -of_objects $drivers] ref_name]]} {
      lappend untied $name
    }
  }
  return $untied
}

# Spare cells that a metal-only ECO took into use in a level, from the table that the variable
# SPARE_USED_<level> names (gate, cell, master, pins, a path from the repository root or absolute).
# Rows whose gate is - are no spares. Without the variable the level has none. A table that cannot
# be read stops the check.
set spare_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

proc used_spares {level} {
  if {![info exists ::env(SPARE_USED_$level)] || $::env(SPARE_USED_$level) eq ""} {
    return {}
  }
  set path [file join $::spare_root $::env(SPARE_USED_$level)]
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set cells {}
  set header {}
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {![llength $header]} {
      set header $fields
      if {$header ne {gate cell master pins}} {
        error "$path is not a table of gate, cell, master and pins"
      }
    } elseif {[llength $fields] != 4} {
      error "$path: cannot read the row '$line'"
    } elseif {[lindex $fields 0] ne "-"} {
      lappend cells [lindex $fields 1]
    }
  }
  return $cells
}
