# Power of a layout stage at the typical corner, from the workload's activity on ports and registers

proc fail {message} {
  puts stderr "power_estimate: $message"
  exit 1
}

foreach name {POWER_DB POWER_SDC POWER_ACTIVITY POWER_PARASITICS POWER_REPORT POWER_MACRO_LIBS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set parasitics $::env(POWER_PARASITICS)
set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(POWER_MACRO_LIBS)]
set inputs [list $::env(POWER_DB) $::env(POWER_SDC) $::env(POWER_ACTIVITY) {*}$libs]
if {$parasitics eq "extracted"} {
  if {![info exists ::env(POWER_SPEF)]} {
    fail "POWER_SPEF is not set"
  }
  lappend inputs $::env(POWER_SPEF)
} elseif {$parasitics ne "placement"} {
  fail "POWER_PARASITICS is $parasitics, not placement or extracted"
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# typical corner
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(POWER_DB)

# The stage's constraints name the slow library for the ports' driving cells. The name is
# dropped, so that the same cell is taken from the typical library.
set report $::env(POWER_REPORT)
file mkdir [file dirname $report]
set sdc [file rootname $report].sdc
set in [open $::env(POWER_SDC)]
set out [open $sdc w]
puts $out [regsub -all -- {-library \S+ } [read $in] {}]
close $in
close $out
read_sdc $sdc

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [get_property [get_cells [$inst getName]] liberty_cell] eq ""} {
    fail "macro [$inst getName] has no typical Liberty in POWER_MACRO_LIBS"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {$parasitics eq "extracted"} {
  read_spef $::env(POWER_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Workload activity by pin name, hierarchy written with dots, in transitions per second
set activity [dict create]
set in [open $::env(POWER_ACTIVITY)]
while {[gets $in line] >= 0} {
  if {[regexp {^set "[^(]*\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $in
if {![dict size $activity]} {
  fail "no activity in $::env(POWER_ACTIVITY)"
}
set per_second [sta::time_ui_sta 1.0]

proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

# Names of combinational cells change from stage to stage, so only ports and register outputs
# are annotated and the rest is propagated. The clock keeps the activity of its SDC period.
set ports 0
foreach port [all_inputs -no_clocks] {
  set name [activity_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * $per_second}] -duty $duty
    incr ports
  }
}

# A register whose output polarity differs from the simulated netlist takes the other output's
# density with the duty inverted.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![get_property $cell is_memory] && ![get_property $cell is_macro]} {
    lappend registers $cell
  }
}
set annotated 0
set unmatched {}
foreach cell $registers {
  set name [activity_name $cell]
  set found 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    set other [expr {$port eq "QN" ? "Q" : "QN"}]
    if {[dict exists $activity $name.$port]} {
      lassign [dict get $activity $name.$port] density duty
    } elseif {[dict exists $activity $name.$other]} {
      lassign [dict get $activity $name.$other] density duty
      set duty [expr {1.0 - $duty}]
    } else {
      continue
    }
    set_power_activity -pins $pin -density [expr {$density * $per_second}] -duty $duty
    incr annotated
    set found 1
  }
  if {!$found} {
    lappend unmatched [get_full_name $cell]
  }
}
puts "input ports annotated: $ports of [llength [all_inputs -no_clocks]]"
puts "register outputs annotated: $annotated ([llength $registers] registers)"
puts "registers without activity, left at the default: [llength $unmatched] [lrange $unmatched 0 4]"
if {!$annotated} {
  fail "no register of $::env(POWER_DB) is named in $::env(POWER_ACTIVITY)"
}

# The simulation toggles a net at most once a cycle, whereas propagation adds up the toggles of
# every input, which in the adder trees comes to several a cycle. Every propagated net is held to
# the rate of random data at its duty (2 p (1 - p) a cycle of the fastest clock). The duty does
# not depend on the density, so one pass settles nearly all nets.
set periods [lmap clock [all_clocks] {get_property $clock period}]
set period [expr {[tcl::mathfunc::min {*}$periods] * $per_second}]
set register_names [dict create]
foreach cell $registers {
  dict set register_names [get_full_name $cell] 1
}
set nets {}
foreach cell [get_cells -hierarchical *] {
  if {![dict exists $register_names [get_full_name $cell]] && ![get_property $cell is_macro]
      && ![get_property $cell is_memory]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {![get_property $pin is_clock]} {
        lappend nets $pin
      }
    }
  }
}
set held 0
for {set pass 0} {$pass < 5} {incr pass} {
  set limits {}
  foreach pin $nets {
    lassign [get_property $pin activity] density duty origin
    set limit [expr {2 * $duty * (1 - $duty) / $period}]
    if {$origin eq "propagated" && $density > 1.001 * $limit} {
      lappend limits $pin $limit $duty
    }
  }
  foreach {pin limit duty} $limits {
    set_power_activity -pins $pin -density [expr {$limit * $per_second}] -duty $duty
  }
  incr held [expr {[llength $limits] / 3}]
  if {![llength $limits]} {
    break
  }
}
puts "nets held to the random-data rate: $held of [llength $nets]"

# Power groups in mW, from the report's text
proc power_groups {} {
  with_output_to_variable text { report_power -digits 6 }
  set groups [dict create]
  foreach group {Clock Sequential Combinational Macro Pad Total} {
    if {![regexp -line "^$group +(\\S+) +(\\S+) +(\\S+) +(\\S+)" $text -> internal switching leakage total]} {
      fail "no $group line in the power report"
    }
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        fail "$group power $value is not a number"
      }
    }
    dict set groups $group [lmap value [list $internal $switching $leakage $total] {expr {1e3 * $value}}]
  }
  return $groups
}
set groups [power_groups]

# With every register's data pins quiet, the sequential group keeps the clock pins' internal power.
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set_power_activity -pins $pin -density 0 -duty 0
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      set_power_activity -pins $pin -density 0 -duty 0
    }
  }
}
set quiet [power_groups]
set clock_pins [lindex [dict get $quiet Sequential] 0]

set out [open $report w]
puts $out "Power at the typical corner (mW)"
puts $out "database     $::env(POWER_DB)"
puts $out "parasitics   $parasitics"
puts $out "activity     $::env(POWER_ACTIVITY)"
puts $out "annotated    $ports input ports, $annotated register outputs; [llength $unmatched] registers at the default"
puts $out "held         $held of [llength $nets] propagated nets at the random-data rate"
puts $out ""
puts $out [format "%-22s %10s %10s %10s %10s" group internal switching leakage total]
dict for {group values} $groups {
  puts $out [format "%-22s %10.4f %10.4f %10.4f %10.4f" [string tolower $group] {*}$values]
}
set logic [expr {[lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3]}]
puts $out [format "%-22s %43.4f" "logic (total - macro)" $logic]
puts $out [format "%-22s %43.4f" "register clock pins" $clock_pins]
close $out
set in [open $report]
puts [read $in]
close $in
