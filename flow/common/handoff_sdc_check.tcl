# Hand-off SDC read on the hand-off netlist and Liberty alone, in sta. scripts/handoff_check.py
# runs it and judges the lines that start with "sdc check:".

foreach library $::env(SDC_CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(SDC_CHECK_NETLIST)
link_design $::env(SDC_CHECK_DESIGN)

puts "sdc check: linked"
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    puts "sdc check: instance without a Liberty cell: [get_full_name $cell] ([get_property $cell ref_name])"
  }
}

# Whatever read_sdc prints between these two lines is a finding, such as a name that matches
# nothing.
puts "sdc check: reading $::env(SDC_CHECK_SDC)"
if {[catch {read_sdc $::env(SDC_CHECK_SDC)} message]} {
  puts "sdc check: read_sdc stopped: [lindex [split $message "\n"] 0]"
  exit 1
}
puts "sdc check: read"

proc findings {flag} {
  sta::redirect_string_begin
  set failed [catch {check_setup -verbose $flag} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "check_setup $flag: $message"
  }
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^  (\S+)$} $line -> name]} {
      lappend names $name
    } elseif {[string trim $line] ne "" && ![regexp {^Warning: There (is|are) \d+ } $line]} {
      puts "sdc check: unread line of check_setup $flag: $line"
    }
  }
  return $names
}

proc object {name} {
  set found [get_ports -quiet $name]
  if {![llength $found]} {
    set found [get_pins -quiet $name]
  }
  return $found
}

proc paths_to {name} {
  llength [find_timing_paths -unconstrained -path_delay min_max -to [object $name]]
}

proc paths_from {name} {
  llength [find_timing_paths -path_delay max -from [object $name]]
}

proc paths_into {name} {
  llength [find_timing_paths -path_delay max -to [object $name]]
}

# Inputs without set_input_delay
# An asynchronous input without a budget is accepted where a set_max_delay bounds its paths.
foreach name [findings -no_input_delay] {
  if {[paths_from $name]} {
    puts "sdc check: input bounded by set_max_delay alone: $name"
  } else {
    puts "sdc check: input without set_input_delay: $name"
  }
}

# Outputs without set_output_delay, such as a reset passed on, likewise
foreach name [findings -no_output_delay] {
  if {[paths_into $name]} {
    puts "sdc check: output bounded by set_max_delay alone: $name"
  } else {
    puts "sdc check: output without set_output_delay: $name"
  }
}
# Spare flops have no clock once tied; one that is not tied is named with its pins. A spare flop that
# an ECO took into use must have a clock like any other register.
source [file join [file dirname [file normalize [info script]]] tied_spare.tcl]
if {[catch {used_spares $::env(SDC_CHECK_DESIGN)} used]} {
  puts "sdc check: table of spares in use not read: $used"
  exit 1
}
foreach name $used {
  if {![llength [get_cells -quiet $name]]} {
    puts "sdc check: spare in use not in the netlist: $name"
  }
}
set tied 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[string match "spare_*" [get_property $cell name]] && [get_full_name $cell] ni $used} {
    set untied [untied_pins $cell]
    if {[llength $untied]} {
      puts "sdc check: spare flop not tied: [get_full_name $cell] ([join $untied ", "])"
    } else {
      set tied_clock([get_full_name $pin]) 1
      incr tied
    }
  }
}
puts "sdc check: tied spare flops without a clock: $tied"
foreach name [findings -no_clock] {
  if {![info exists tied_clock($name)]} {
    puts "sdc check: register clock pin without a clock: $name"
  }
}
foreach name [findings -multiple_clock] {
  puts "sdc check: register clock pin with several clocks: $name"
}
foreach name [findings -loops] {
  puts "sdc check: combinational loop: $name"
}
foreach name [findings -generated_clocks] {
  puts "sdc check: generated clock without its master: $name"
}

# Unconstrained endpoints
# Where a mode's case analysis stops the clock before a register, as scan_en does at the kit's
# clock gates in this timer, no path reaches the endpoints behind it. Those are counted apart from
# the endpoints that a path reaches without a required time.
set idle 0
foreach name [findings -unconstrained_endpoints] {
  if {[paths_to $name]} {
    puts "sdc check: unconstrained endpoint: $name"
  } else {
    incr idle
  }
}
puts "sdc check: endpoints that no path reaches in this mode: $idle"
puts "sdc check: done"
