# Flat timing of the cluster across both levels, in one mode and corner

set out [open $::env(FLAT_REPORT) w]
proc record {key args} {
  upvar #0 out out
  puts $out [join [concat $key $args] " "]
  flush $out
}
proc ps {value} {
  format %.1f $value
}

# Libraries and netlists, linked for timing alone as in a plain timer; a cell that no library
# holds becomes an empty box and is counted below.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::env(FLAT_SLICE)" *] { get_full_name $cell }]]
record slices [llength $slices]
set by_master [dict create]
foreach cell [get_cells -hierarchical *] {
  dict lappend by_master [get_property $cell ref_name] [get_full_name $cell]
}
set cells 0
set untimed {}
dict for {master names} $by_master {
  if {[llength [get_lib_cells -quiet */$master]]} {
    incr cells [llength $names]
  } elseif {$master ne $::env(FLAT_SLICE)} {
    lappend untimed {*}$names
  }
}
record cells $cells
record untimed_cells [llength $untimed] {*}[lrange $untimed 0 4]

# parasitics, the top's own and one copy of the slice's for each instance
foreach slice $slices {
  read_spef -path [string map {[ \\[ ] \\]} $slice] $::env(FLAT_SLICE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Drivers without loads (unused sum outputs, unread SRAM bits) and tie cells, whose nets never
# switch, do not count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $text "\n"] {
  set escaped [string trim $line]
  set name [string map {\\ ""} $escaped]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $escaped]
  if {[llength $pin]} {
    if {[string match "TIE*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
  } else {
    set pin [get_ports -quiet $escaped]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)} {
    incr unannotated
    if {$unannotated <= 10} {
      record unannotated_driver $name
    }
  }
}
record unannotated_loaded $unannotated

# constraints; the sign-off's port budgets need to know whether the tree is built
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
record clocks $::env(FLAT_CLOCKS)

# the register whose arrival the port budgets count from, for each clock
if {$propagated} {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set found [at_mean_arrival $clock]
    set at [lsearch -exact $found -reference_pin]
    record reference $clock [expr {$at < 0 ? "none" : [get_full_name [lindex $found [expr {$at + 1}]]]}]
  }
}

# Slack of all paths, and apart for the paths from or to the ports. The SDC's port budgets count
# from the mean clock arrival at every flop of the flat design, where the top's own sign-off takes
# the top's flops alone, so a port path's slack here can differ from the top's by that offset.
group_path -name ports -from [all_inputs -no_clocks]
group_path -name ports -to [all_outputs]

# Worst slack, and the failing endpoints with the worst slack of each, by category. An endpoint
# can end paths of both categories.
proc slack_summary {side} {
  set wns [dict create]
  set failing [dict create all {} internal {} ports {}]
  with_output_to_variable worst { report_checks -path_delay $side -group_path_count 1 -format end -no_line_splits }
  with_output_to_variable text { report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -format end \
    -no_line_splits }
  foreach {report kind} [list $worst worst $text failing] {
    set category internal
    foreach line [split $report "\n"] {
      if {[regexp {^(max|min)_delay/\S+ group (\S+)$} $line -> -> group]} {
        set category [expr {$group eq "ports" ? "ports" : "internal"}]
      } elseif {[regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
        foreach key [list all $category] {
          if {$kind eq "worst"} {
            if {![dict exists $wns $key] || $slack < [dict get $wns $key]} {
              dict set wns $key $slack
            }
          } elseif {$slack < 0 && (![dict exists $failing $key $endpoint] || $slack < [dict get $failing $key $endpoint])} {
            dict set failing $key $endpoint $slack
          }
        }
      }
    }
  }
  set summary {}
  foreach key {all internal ports} {
    set slacks [dict values [dict get $failing $key]]
    dict set summary $key [list [expr {[dict exists $wns $key] ? [dict get $wns $key] : ""}] \
      [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}] [llength $slacks]]
  }
  return $summary
}
foreach {side name} {max setup min hold} {
  dict for {category values} [slack_summary $side] {
    lassign $values wns tns count
    set prefix [dict get {all "" internal internal_ ports port_} $category]$name
    if {$wns eq ""} {
      record ${prefix}_paths 0
      continue
    }
    record ${prefix}_wns_ps [ps $wns]
    record ${prefix}_tns_ps [ps $tns]
    record ${prefix}_failing $count
  }
}

# The overlap lane's input into the west registers of the south strip, and the scan inputs of
# those registers, whose leaf time and hold padding are set together (runs, power recovery)
proc lane_slack {side args} {
  set path [lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1] 0]
  expr {$path eq "" ? "none" : [ps [get_property $path slack]]}
}
set west_scan [get_pins -quiet {u_samples.west_word*/SI}]
record overlap_in_setup_ps [lane_slack max -from [get_ports overlap_in*]]
record overlap_in_hold_ps [lane_slack min -from [get_ports overlap_in*]]
record west_scan_inputs [llength $west_scan]
if {[llength $west_scan]} {
  record west_scan_setup_ps [lane_slack max -to $west_scan]
  record west_scan_hold_ps [lane_slack min -to $west_scan]
}

# Registers that no clock reaches. A spare flop (spare_*) is the exception once tied: its CLK, D, SE
# and SI each on a net that a tie cell alone drives. One that is not tied is named with its pins,
# whether a clock reaches it or not. A spare flop that an ECO took into use is a register like any
# other. Cells inside a slice take the slice's table, the others the top's.
source [file join [file dirname [file normalize [info script]]] .. common tied_spare.tcl]
set used [dict create top [used_spares $::env(FLAT_TOP)] slice [used_spares $::env(FLAT_SLICE)]]
set present [dict create top {} slice {}]
foreach cell [get_cells -hierarchical spare_*] {
  dict lappend present [expr {[string first / [get_full_name $cell]] < 0 ? "top" : "slice"}] [get_name $cell]
}
dict for {level names} $used {
  foreach name $names {
    if {$name ni [dict get $present $level]} {
      record missing_used_spare $level $name
    }
  }
}
set unclocked 0
set spares 0
set in_use 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set level [expr {[string first / [get_full_name $cell]] < 0 ? "top" : "slice"}]
  if {[get_name $cell] in [dict get $used $level]} {
    incr in_use
  } elseif {[string match "spare_*" [get_property $cell name]]} {
    set untied [untied_pins $cell]
    if {![llength $untied]} {
      incr spares
      continue
    }
    record untied_spare [get_full_name $cell] {*}$untied
  }
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
record unclocked_registers $unclocked
record tied_spares $spares
record used_spares $in_use

set paths $::env(FLAT_PATHS)
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} >> $paths
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} >> $paths

# Clock arrival at the flops of each level, midway between early and late, and the greatest slew
# on a clock pin of a flop, clock gate or SRAM. Macros and clock gates are no flops.
if {$propagated} {
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set groups [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match "ICG*" $master] || [string match "fakeram*" $master]} {
        continue
      }
      set name [get_full_name $pin]
      set group top
      foreach slice $slices {
        if {[string first "$slice/" $name] == 0} {
          set group $slice
          break
        }
      }
      dict lappend groups $group [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      if {[string match {u_samples.west_word*} $name]} {
        lappend west [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      }
    }
    if {[info exists west]} {
      record west_arrival $clock [llength $west] [ps [expr {[tcl::mathop::+ {*}$west] / [llength $west]}]]
      unset west
    }
    dict for {group arrivals} $groups {
      set sorted [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      record arrival $clock $group [llength $arrivals] [ps [lindex $sorted 0]] [ps $mean] [ps [lindex $sorted end]]
    }
  }
  set slew 0.0
  set worst ""
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    foreach side {slew_max_rise slew_max_fall} {
      set value [get_property $pin $side]
      if {$value ne "" && $value > $slew} {
        set slew $value
        set worst [get_full_name $pin]
      }
    }
  }
  record clock_slew_max_ps [ps $slew] $worst
}

# Worst slack and slew of each bus, over the top-level pins of the nets that the bus check
# assigned to it, a slice's pins included. Slack is read at the loads only, so that a path inside
# a slice from the register behind a slice output pin does not count, and never at a pin that a
# clock reaches. The data columns leave out scan inputs, because a scan segment can share the
# driver of a data bus.
if {[info exists ::env(FLAT_BUS_NETS)]} {
  proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
  }
  proc worst {values side} {
    if {![llength $values]} {
      return none
    }
    ps [tcl::mathfunc::$side {*}$values]
  }
  set bus_pins [dict create]
  set missing [dict create]
  set source [open $::env(FLAT_BUS_NETS)]
  foreach line [split [read $source] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line bus name
    dict incr missing $bus 0
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] != 1} {
      dict incr missing $bus
      continue
    }
    dict lappend bus_pins $bus {*}[get_pins -quiet -of_objects $net]
  }
  close $source

  set buses [open $::env(FLAT_BUSES) w]
  dict for {bus lost} $missing {
    set slacks [dict create setup {} hold {} scan_setup {} scan_hold {}]
    set slews {}
    set slew_pin none
    set slew_max 0.0
    set pins [expr {[dict exists $bus_pins $bus] ? [lsort -unique [dict get $bus_pins $bus]] : {}}]
    foreach pin $pins {
      foreach side {slew_max_rise slew_max_fall} {
        set value [get_property $pin $side]
        if {[finite $value]} {
          lappend slews $value
          if {$value > $slew_max} {
            set slew_max $value
            set slew_pin [get_full_name $pin]
          }
        }
      }
      if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]]} {
        continue
      }
      set scan [expr {[get_property $pin lib_pin_name] in {SI SE}}]
      foreach {side key} {slack_max setup slack_min hold} {
        set value [get_property $pin $side]
        if {[finite $value]} {
          dict lappend slacks scan_$key $value
          if {!$scan} {
            dict lappend slacks $key $value
          }
        }
      }
    }
    puts $buses [join [list bus $bus [llength $pins] $lost [worst [dict get $slacks setup] min] \
      [worst [dict get $slacks hold] min] [worst [dict get $slacks scan_setup] min] \
      [worst [dict get $slacks scan_hold] min] [worst $slews max] $slew_pin] " "]
  }
  puts $buses complete
  close $buses
}

record complete
close $out
