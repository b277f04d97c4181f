# Windows of the overlap and AXI ports and of the west registers' paths into the slices, one corner

set out [open $::env(PORT_WINDOWS_REPORT) w]
proc record {key args} {
  upvar #0 out out
  puts $out [join [concat $key $args] " "]
  flush $out
}
proc ps {value} {
  format %.3f $value
}

# The overlap and the west paths count from clk, the AXI ports from axi_clk, each clock in a session of
# its own. Path objects after the second link go bad once a session has made 1,024 of them, which
# both clocks together would pass.
set clock $::env(PORT_WINDOWS_CLOCK)
set mean_shift $::env(PORT_WINDOWS_MEAN_SHIFT)
set padding_names $::env(PORT_WINDOWS_PADDING)
record corner $::env(PORT_WINDOWS_CORNER)

# Placement of the top's cells, lower left corners in um
set placed [dict create]
set def [open $::env(PORT_WINDOWS_TOP_DEF)]
set scale 1000.0
set inside 0
set statement ""
while {[gets $def line] >= 0} {
  if {!$inside} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> scale
    set inside [regexp {^\s*COMPONENTS\s} $line]
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    break
  }
  append statement " " $line
  if {[string first ";" $line] < 0} {
    continue
  }
  if {[regexp {^\s*-\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> name x y]} {
    dict set placed [string map {\\ ""} $name] [list [format %.3f [expr {$x / double($scale)}]] \
      [format %.3f [expr {$y / double($scale)}]]]
  }
  set statement ""
}
close $def
record placed_cells [dict size $placed]

# Clock tree above a pin: the pin that drives its net, crossing into the top at a slice's own pin
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return {}
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    return [list $drivers 0]
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports] == 1} {
    return [list $ports 1]
  }
  set boundary [get_pins -quiet [string map {[ \\[ ] \\]} [get_full_name $net]]]
  if {[llength $boundary] == 1 && [get_property $boundary is_hierarchical]} {
    return [driver_of $boundary]
  }
  return {}
}

# The driving pins from a clock pin up to the clock port, each with the count of inversions
# between it and the clock pin, cached by driving pin
set chains [dict create]
proc chain {driver is_port} {
  upvar #0 chains chains
  set name [get_full_name $driver]
  if {[dict exists $chains $name]} {
    return [dict get $chains $name]
  }
  set found [list [list $name $driver $is_port 0]]
  if {!$is_port} {
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
    }
    set above [expr {[llength $inputs] == 1 ? [driver_of $inputs] : {}}]
    if {[llength $above]} {
      set inverted [get_property $cell is_inverter]
      foreach entry [chain {*}$above] {
        lassign $entry above_name above_pin above_port parity
        lappend found [list $above_name $above_pin $above_port [expr {$parity ^ $inverted}]]
      }
    }
  }
  dict set chains $name $found
  return $found
}
proc clock_chain {clock_pin} {
  set driver [driver_of $clock_pin]
  expr {[llength $driver] ? [chain {*}$driver] : {}}
}

# Reconvergence credit that the common part of two clock paths gives: late less early arrival at
# their last common pin
proc common_credit {first second} {
  # A path from the reference register itself shares the whole clock path, up to the clock pin.
  if {[get_full_name $first] eq [get_full_name $second]} {
    return [expr {[get_property $first arrival_max_rise] - [get_property $first arrival_min_rise]}]
  }
  set common ""
  foreach one [lreverse [clock_chain $first]] other [lreverse [clock_chain $second]] {
    if {[lindex $one 0] ne [lindex $other 0]} {
      break
    }
    set common $one
  }
  if {$common eq ""} {
    return 0.0
  }
  lassign $common name pin is_port parity
  set edge [expr {$parity ? "fall" : "rise"}]
  expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}
}

proc leaf_of {clock_pin} {
  set driver [driver_of $clock_pin]
  if {![llength $driver] || [lindex $driver 1]} {
    return none
  }
  get_full_name [get_cells -of_objects [lindex $driver 0]]
}

proc clock_pin_of {cell} {
  lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0
}

proc instance_of {pin} {
  get_full_name [get_cells -of_objects $pin]
}

# Launch and capture terms of a path as the timer reports them
proc path_terms {selection side} {
  with_output_to_variable text {
    report_checks {*}$selection -path_delay $side -format full_clock -digits 4 -no_line_splits
  }
  set labels {
    "clock uncertainty" uncertainty "clock reconvergence pessimism" crpr "library setup time" check
    "library hold time" check "input external delay" input "output external delay" output
  }
  set terms [dict create edges {} uncertainty 0.0 crpr 0.0 check 0.0 input 0.0 output 0.0]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)$} $line -> time]} {
      dict lappend terms edges $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[\^v]\s+)?([a-z ]+)$} $line -> increment label] \
        && [dict exists $labels $label]} {
      dict set terms [dict get $labels $label] $increment
    }
  }
  return $terms
}

# One path's window on one side. The delay runs from the launch clock at its register, or from the
# port's external delay, to the end; the limit is the longest delay that setup allows or the
# shortest that hold needs.
proc window {level group key selection} {
  upvar #0 reference reference candidates candidates padding_names padding_names
  set register ""
  foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths {*}$selection -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
      record missing $level $group $key $check
      continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from_port [get_property $start is_port]
    set launch_pin [expr {$from_port ? $reference : [clock_pin_of [get_cells -of_objects $start]]}]
    set capture_pin [get_property $path endpoint_clock_pin]
    set to_port [get_property $end is_port]
    if {$register eq ""} {
      set register [expr {$from_port ? $capture_pin : $launch_pin}]
    }

    set terms [path_terms $selection $side]
    if {[llength [dict get $terms edges]] != 2} {
      record unparsed $level $group $key $check
      continue
    }
    lassign [dict get $terms edges] launch_edge capture_edge
    set early_side [expr {$side eq "max" ? "min" : "max"}]
    set launch [get_property $launch_pin arrival_${side}_rise]
    set capture [get_property $capture_pin arrival_${early_side}_rise]
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    set slack [get_property $path slack]
    set external [dict get $terms input]
    set delay [expr {$arrival - $launch_edge - $launch - $external}]
    set limit [expr {$side eq "max" ? $delay + $slack : $delay - $slack}]
    set modelled [expr {$capture_edge + $capture + [dict get $terms uncertainty] + [dict get $terms crpr] \
      + [dict get $terms check] + [dict get $terms output]}]
    set credit [common_credit $launch_pin $capture_pin]
    set reported_crpr [expr {abs([dict get $terms crpr])}]

    # cell stages, and the delay in the hold repair's padding cells
    set cells 0
    set padding 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""
          && ![get_property [lindex $previous 0] is_port]
          && [instance_of [lindex $previous 0]] eq [instance_of $pin]} {
        incr cells
        set base [lindex [split [instance_of $pin] /] end]
        foreach pattern $padding_names {
          if {[string match $pattern $base]} {
            set padding [expr {$padding + $time - [lindex $previous 1]}]
            break
          }
        }
      }
      set previous [list $pin $time]
    }

    # Slack lost, and gained, if the budgets counted from another register that a small move of
    # the mean could make the nearest. The timer gives an output's reference the common part of the
    # two clock paths as reconvergence credit and an input's reference none, so each candidate is
    # credited as the path reports it, and a credit that is neither leaves the estimate out.
    set exposure none
    set exposure_pin none
    set gain none
    set gain_pin none
    if {$from_port || $to_port} {
      if {abs(abs($reported_crpr) - $credit) < 0.5} {
        set credited 1
      } elseif {abs($reported_crpr) < 0.001} {
        set credited 0
      } else {
        set credited -1
      }
      if {$credited >= 0} {
        set other [expr {$from_port ? $capture_pin : $launch_pin}]
        set base_credit [expr {$credited ? $credit : 0.0}]
        set reference_early [get_property $reference arrival_min_rise]
        set reference_late [get_property $reference arrival_max_rise]
        set exposure 0.0
        set gain 0.0
        foreach candidate $candidates {
          lassign $candidate pin early late
          set shift [expr {$side eq "max" ? ($from_port ? $reference_late - $late : $early - $reference_early) \
            : ($from_port ? $early - $reference_early : $reference_late - $late)}]
          if {$credited} {
            set shift [expr {$shift + [common_credit $other $pin] - $base_credit}]
          }
          if {-$shift > $exposure} {
            set exposure [expr {-$shift}]
            set exposure_pin [get_full_name $pin]
          }
          if {$shift > $gain} {
            set gain $shift
            set gain_pin [get_full_name $pin]
          }
        }
        set exposure [ps $exposure]
        set gain [ps $gain]
      }
    }

    record window $level $group $key $check [get_full_name $start] [get_full_name $end] \
      [get_full_name $launch_pin] [get_full_name $capture_pin] [ps $launch_edge] [ps $launch] [ps $external] \
      [ps $capture_edge] [ps $capture] \
      [ps [dict get $terms check]] [ps [dict get $terms uncertainty]] [ps [dict get $terms crpr]] \
      [ps [dict get $terms output]] [ps $credit] [ps $arrival] [ps $required] [ps [expr {$required - $modelled}]] \
      [ps $slack] [ps $delay] [ps $limit] $cells [ps $padding] $exposure $exposure_pin $gain $gain_pin
  }
  if {$register eq ""} {
    return
  }

  # the row's own register: where it stands, its leaf and its clock against the mean and reference
  upvar #0 placed placed mean mean
  set name [instance_of $register]
  set where [expr {[dict exists $placed $name] ? [dict get $placed $name] : {none none}}]
  set early [get_property $register arrival_min_rise]
  set late [get_property $register arrival_max_rise]
  set middle [expr {($early + $late) / 2}]
  set reference_middle [expr {([get_property $reference arrival_min_rise] \
    + [get_property $reference arrival_max_rise]) / 2}]
  record register $level $group $key $name {*}$where [leaf_of $register] [ps $early] [ps $late] [ps $middle] \
    [ps [expr {$middle - $mean}]] [ps [expr {$middle - $reference_middle}]]
}

# A new link numbers the pins afresh, and a pin handle that a clock chain kept from the last link
# would then name another pin, so the chains are found again after each link.
proc constrain {} {
  set ::clock_tree_built 1
  set ::chains [dict create]
  read_sdc $::env(PORT_WINDOWS_SDC)
  set_propagated_clock [all_clocks]
}

# The budgets' mean arrival and reference register of one clock, for the windows that follow
proc clock_reference {level clock} {
  upvar #0 mean mean reference reference candidates candidates mean_shift mean_shift

  # The clock's registers as the budgets' helper counts them (no macros, clock gates or
  # dividers), their mean arrival midway between early and late, and the nearest of them. The
  # helper's own mean and reference are recorded beside them and must agree.
  set kinds [dict create]
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $kinds $master]} {
      set clocked_output 0
      if {[llength [info commands ::sta::is_clock]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            set clocked_output 1
          }
        }
      }
      dict set kinds $master [expr {[get_property $cell is_macro] || [get_property $cell is_clock_gate] \
        || $clocked_output}]
    }
    if {[dict get $kinds $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    lappend registers [list $pin $early $late [expr {($early + $late) / 2}] [get_full_name $pin]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers { lindex $entry 3 }]] / [llength $registers]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap entry $registers {
    list [expr {abs([lindex $entry 3] - $mean)}] [lindex $entry 4] [lindex $entry 0]
  }]]]
  lassign [lindex $ranked 0] gap reference_name reference
  set found [at_mean_arrival $clock]
  set at [lsearch -exact $found -reference_pin]
  set helper_reference [expr {$at < 0 ? "none" : [get_full_name [lindex $found [expr {$at + 1}]]]}]
  record mean $level $clock [llength $registers] [ps $mean] [ps [mean_clock_arrival $clock]]
  record reference $level $clock $reference_name $helper_reference [ps [get_property $reference arrival_min_rise]] \
    [ps [get_property $reference arrival_max_rise]] [ps $gap]

  # Registers that a move of the mean by up to mean_shift could make the nearest
  set reach [expr {$gap + 2 * $mean_shift}]
  set candidates {}
  foreach entry $registers {
    if {abs([lindex $entry 3] - $mean) <= $reach && [lindex $entry 4] ne $reference_name} {
      lappend candidates [lrange $entry 0 2]
    }
  }
  set lates [lmap entry $candidates { lindex $entry 2 }]
  set earlies [lmap entry $candidates { lindex $entry 1 }]
  record candidates $level $clock [llength $candidates] [ps $reach] \
    {*}[expr {[llength $candidates] ? [list [ps [tcl::mathfunc::min {*}$earlies]] \
      [ps [tcl::mathfunc::max {*}$earlies]] [ps [tcl::mathfunc::min {*}$lates]] [ps [tcl::mathfunc::max {*}$lates]]] \
      : {none none none none}}]
}

proc measure {level} {
  upvar #0 clock clock
  set slices [get_cells -filter "ref_name == $::env(PORT_WINDOWS_SLICE)" *]
  set untimed 0
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![llength [get_lib_cells -quiet */$master]] && $master ne $::env(PORT_WINDOWS_SLICE)} {
      incr untimed
    }
  }
  record design $level [llength $slices] [get_property [lindex $slices 0] is_hierarchical] $untimed

  clock_reference $level $clock
  if {$clock eq "axi_clk"} {
    measure_axi $level
    record measured $level
    return
  }

  # overlap ports
  foreach port [lsort -dictionary [lmap port [get_ports overlap_in*] { get_full_name $port }]] {
    window $level overlap_in $port [list -from [get_ports [string map {[ \\[ ] \\]} $port]]]
  }
  foreach port [lsort -dictionary [lmap port [get_ports overlap_out*] { get_full_name $port }]] {
    window $level overlap_out $port [list -to [get_ports [string map {[ \\[ ] \\]} $port]]]
  }

  # The west registers' paths, one for each slice pin that a west register drives, found on the
  # slices' timing views where the pins are endpoints and kept for the flat timing
  upvar #0 west_paths west_paths
  if {![info exists west_paths]} {
    set west_paths {}
    set west_clocks [lmap cell [get_cells {u_samples.west_word*}] { clock_pin_of $cell }]
    set window_pins [get_pins -quiet -of_objects $slices -filter "direction == input && name =~ window_in*"]
    foreach path [find_timing_paths -from $west_clocks -to $window_pins -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      lappend west_paths [list [get_full_name [get_property $path endpoint]] \
        [get_full_name [clock_pin_of [get_cells -of_objects [get_property $path startpoint]]]]]
    }
    set west_paths [lsort -dictionary -index 0 $west_paths]
  }
  foreach entry $west_paths {
    lassign $entry pin start
    set through [get_pins [string map {[ \\[ ] \\]} $pin]]
    set selection [list -from [get_pins [string map {[ \\[ ] \\]} $start]]]
    lappend selection {*}[expr {[get_property $through is_hierarchical] ? [list -through $through] \
      : [list -to $through]}]
    window $level west $pin $selection
  }

  record measured $level
}

# AXI ports of both edges, the slave's on the west and the master's on the east, each with the
# registers at the far end of all its paths, of which the window's path takes the worst
proc measure_axi {level} {
  foreach {group pattern direction} {
    s_axi_in s_axi_* input s_axi_out s_axi_* output m_axi_in m_axi_* input m_axi_out m_axi_* output
  } {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
      set object [get_ports [string map {[ \\[ ] \\]} $port]]
      window $level $group $port [list $from $object]
      set pins [expr {$direction eq "input" ? [get_fanout -from $object -endpoints_only -flat] \
        : [get_fanin -to $object -startpoints_only -flat]}]
      set ends [lsort -unique [lmap pin $pins {
        expr {[get_property $pin is_port] ? [get_full_name $pin] : [instance_of $pin]}
      }]]
      record ends $level $group $port [llength $ends] {*}$ends
    }
  }
}

# On the slices' timing views
foreach lib $::env(PORT_WINDOWS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(PORT_WINDOWS_SLICE_VIEW)
read_verilog $::env(PORT_WINDOWS_TOP_NETLIST)
link_design $::env(PORT_WINDOWS_TOP)
read_spef $::env(PORT_WINDOWS_TOP_SPEF)
constrain
measure abstract

# Flat, both levels. Linked again with the slice's netlist, each slice takes the module rather
# than the timing view, and the constraints are read again.
if {"flat" in $::env(PORT_WINDOWS_LEVELS)} {
  read_verilog $::env(PORT_WINDOWS_SLICE_NETLIST)
  link_design $::env(PORT_WINDOWS_TOP)
  set slices [get_cells -filter "ref_name == $::env(PORT_WINDOWS_SLICE)" *]
  foreach slice [lsort -dictionary [lmap cell $slices { get_full_name $cell }]] {
    read_spef -path [string map {[ \\[ ] \\]} $slice] $::env(PORT_WINDOWS_SLICE_SPEF)
  }
  read_spef $::env(PORT_WINDOWS_TOP_SPEF)
  constrain
  measure flat
}

record complete
close $out
