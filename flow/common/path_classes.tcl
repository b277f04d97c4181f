# Worst setup and hold paths of each path class at a layout stage

source $::env(SCRIPTS_DIR)/util.tcl

proc fail {message} {
  puts stderr "path_classes: $message"
  exit 1
}

foreach name {CLASSES_DB CLASSES_SDC CLASSES_TABLE CLASSES_REPORT CLASSES_PARASITICS CLASSES_STAGE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {CLASSES_DB CLASSES_SDC CLASSES_TABLE} {
  if {![file readable $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
foreach corner {slow fast} {
  if {$corner ni $::env(CORNERS)} {
    fail "corner $corner is not among CORNERS ($::env(CORNERS))"
  }
}

# class table
set table_file $::env(CLASSES_TABLE)
set classes [dict create]
set number 0
set table [open $table_file]
foreach line [split [read $table] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 3} {
    fail "$table_file:$number: wants a class, a from list and a to list, separated by tabs"
  }
  lassign [lmap field $fields {string trim $field}] name from to
  if {![regexp {^\S+$} $name] || $from eq "" || $to eq ""} {
    fail "$table_file:$number: wants a class name without spaces and a pattern in each column"
  }
  if {[dict exists $classes $name]} {
    fail "$table_file:$number: class $name is given twice"
  }
  dict set classes $name [list $from $to]
}
close $table
if {![dict size $classes]} {
  fail "$table_file holds no class"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLASSES_DB)
read_sdc $::env(CLASSES_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The stage's constraints propagate the clocks once the tree is built. Before that every clock
# stays ideal, because the unbuffered clock nets would put nanoseconds of latency on every path.
set clocks ideal
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    set clocks propagated
  }
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set report_file $::env(CLASSES_REPORT)
file mkdir [file dirname $report_file]

# parasitics
set parasitics $::env(CLASSES_PARASITICS)
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $report_file].spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
  set parasitics_note "extracted parasitics"
} elseif {$parasitics eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics_note "parasitics estimated from placement"
} else {
  fail "CLASSES_PARASITICS is $parasitics, not placement or extracted"
}

# Objects of one column of the table. A pattern that finds nothing is an error, since a class
# with a dead pattern would quietly report the wrong paths.
set data_ports [concat [all_inputs -no_clocks] [all_outputs]]

proc pattern_objects {pattern} {
  global data_ports
  if {[string match port:* $pattern]} {
    set found {}
    foreach port [get_ports -quiet [string range $pattern 5 end]] {
      if {$port in $data_ports} {
        lappend found $port
      }
    }
    return $found
  }
  if {[string match pin:* $pattern]} {
    return [get_pins -quiet [string range $pattern 4 end]]
  }
  return [get_cells -quiet $pattern]
}

proc column_objects {patterns errors_name} {
  upvar $errors_name errors
  if {$patterns eq "*"} {
    return {}
  }
  set kept [dict create]
  set dropped [dict create]
  foreach pattern $patterns {
    if {$pattern eq "*"} {
      lappend errors "* must stand alone in a column"
      continue
    }
    set target kept
    if {[string index $pattern 0] eq "!"} {
      set target dropped
      set pattern [string range $pattern 1 end]
    }
    set found [pattern_objects $pattern]
    if {![llength $found]} {
      lappend errors "pattern $pattern matches nothing"
    }
    foreach object $found {
      dict set $target $object 1
    }
  }
  set objects [lmap object [dict keys $kept] {
    if {[dict exists $dropped $object]} continue
    set object
  }]
  if {![llength $objects] && ![llength $errors]} {
    lappend errors "nothing is left of $patterns"
  }
  return $objects
}

proc class_paths {from to args} {
  set options {}
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  find_timing_paths {*}$options {*}$args
}

proc object_clock {end property} {
  set clock [get_property $end $property]
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  get_name $clock
}

# Clock latency at the launch and capture ends of a path, read off its report. The path end's own
# source_clk_latency is the source latency alone, without the tree.
proc clock_latencies {end} {
  with_output_to_variable text { sta::report_path_end $end }
  set part launch
  set latencies [dict create launch {} capture {}]
  set clocked [dict create launch 0 capture 0]
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set part capture
      continue
    }
    if {[regexp {clock \S+ \((rise|fall) edge\)} $line]} {
      dict set clocked $part 1
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock (network delay|source latency)} $line -> delay]} {
      if {[dict get $latencies $part] ne ""} {
        set delay [expr {$delay + [dict get $latencies $part]}]
      }
      dict set latencies $part $delay
    }
  }
  foreach part {launch capture} {
    if {[dict get $latencies $part] eq ""} {
      if {[dict get $clocked $part]} {
        fail "no clock latency in the $part part of the path to [get_full_name [get_property $end endpoint]]"
      }
      dict set latencies $part none
    }
  }
  return $latencies
}

# Worst path of a class at one corner, and its failing endpoints
proc worst_path {from to delay corner} {
  set worst ""
  foreach end [class_paths $from $to -path_delay $delay -scenes $corner -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set failing [dict create]
  foreach end [class_paths $from $to -path_delay $delay -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0} {
      dict set failing [get_full_name [get_property $end endpoint]] 1
    }
  }
  set latencies [clock_latencies $worst]
  dict create \
    slack [get_property $worst slack] \
    failing [dict size $failing] \
    start [get_full_name [get_property $worst startpoint]] \
    start_clock [object_clock $worst startpoint_clock] \
    start_latency [dict get $latencies launch] \
    end [get_full_name [get_property $worst endpoint]] \
    end_clock [object_clock $worst endpoint_clock] \
    end_latency [dict get $latencies capture] \
    arrival [get_property $worst arrival]
}

# classes
set results [dict create]
set broken 0
dict for {name columns} $classes {
  lassign $columns from_patterns to_patterns
  set errors {}
  set from [column_objects $from_patterns errors]
  set to [column_objects $to_patterns errors]
  set result [dict create errors {}]
  if {![llength $errors]} {
    foreach {check delay corner} {setup max slow hold min fast} {
      set path [worst_path $from $to $delay $corner]
      if {![llength $path]} {
        lappend errors "no timed $check path at $corner"
      }
      dict set result $check $path
    }
  }
  if {[llength $errors]} {
    incr broken
  }
  dict set result errors $errors
  dict set results $name $result
}

# report
set report [open $report_file w]
puts $report "Path classes of $::env(DESIGN_NAME) at $::env(CLASSES_STAGE) (ps)"
puts $report "Setup at slow and hold at fast, $parasitics_note, $clocks clocks"
puts $report "Classes from $table_file"
puts $report ""

puts $report [format "%-20s %12s %8s %12s %8s" class "setup slack" failing "hold slack" failing]
dict for {name result} $results {
  if {[llength [dict get $result errors]]} {
    puts $report [format "%-20s %s" $name error]
    continue
  }
  set row [list $name]
  foreach check {setup hold} {
    lappend row [format %.1f [dict get $result $check slack]] [dict get $result $check failing]
  }
  puts $report [format "%-20s %12s %8s %12s %8s" {*}$row]
}

dict for {name result} $results {
  lassign [dict get $classes $name] from_patterns to_patterns
  puts $report ""
  puts $report "class $name"
  puts $report "  from $from_patterns"
  puts $report "  to $to_patterns"
  foreach error [dict get $result errors] {
    puts $report "error: class $name: $error"
    puts stderr "path_classes: class $name: $error"
  }
  if {[llength [dict get $result errors]]} {
    continue
  }
  foreach {check corner} {setup slow hold fast} {
    set path [dict get $result $check]
    puts $report [format "  %s %s: slack %.1f, %d failing endpoints" $check $corner \
      [dict get $path slack] [dict get $path failing]]
    foreach side {start end} {
      set latency [dict get $path ${side}_latency]
      if {$latency ne "none"} {
        set latency [format %.1f $latency]
      }
      puts $report [format "    %s %s (%s), clock latency %s" $side [dict get $path $side] \
        [dict get $path ${side}_clock] $latency]
    }
    puts $report [format "    data arrival %.1f" [dict get $path arrival]]
  }
}
close $report

if {$broken} {
  fail "$broken of [dict size $classes] classes are broken"
}
