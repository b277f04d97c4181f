# Clock trees of a stage: latency and spread at the top's registers, at its port registers and at
# the slices, whose own insertion delay comes from their timing views

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_REPORT_STAGE).odb $::env(CLOCK_REPORT_STAGE).sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(CLOCK_REPORT_SPEF)]
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source /opt/signoff/sdc.tcl

# latency at a pin, midway between early and late, rising edge
proc pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# insertion delay inside the slice at a clock slew, from each corner's view: early and late
# rising-edge tables, taken at the slew by straight lines between the table's points
proc view_insertion {corner slew} {
  set file [lindex [lsearch -all -inline -glob [split $::env([string toupper $corner]_LIB_FILES)] *eq_slice_*.lib] 0]
  set text [read [set channel [open $file]]]
  close $channel
  set times {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
    if {![regexp $pattern $text -> template values]} {
      lappend times 0.0
      continue
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend times [lindex $values 0]
      continue
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template]
    regexp $pattern $text -> index
    set index [split $index ,]
    set at [expr {[llength $index] - 2}]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      if {$slew <= [lindex $index [expr {$i + 1}]]} {
        set at $i
        break
      }
    }
    set x0 [lindex $index $at]
    set x1 [lindex $index [expr {$at + 1}]]
    set y0 [lindex $values $at]
    set y1 [lindex $values [expr {$at + 1}]]
    lappend times [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $times
}

# registers on port paths
set port_registers {}
foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

set block [ord::get_db_block]
set slices [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "eq_slice" ? [$inst getName] : [continue]}
}]]

foreach clock {clk axi_clk} {
  set period [get_property [get_clocks $clock] period]
  set found [::clock_arrival::sinks $clock]
  dict for {corner pins} $found {
    set values [dict values $pins]
    set mean [::clock_arrival::mean $pins]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin time} $pins {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        incr count
        if {abs($time - $mean) > $worst} {
          set worst [expr {abs($time - $mean)}]
          set worst_pin [get_full_name $pin]
        }
      }
    }
    puts [format "%-7s %-4s registers %5d: latency min %6.1f mean %6.1f max %6.1f ps, spread %5.1f ps" \
      $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean \
      [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts [format "%-7s %-4s port registers %4d: farthest %5.1f ps from the mean (%s), limit %.1f ps" \
      $clock $corner $count $worst $worst_pin [expr {max(0.05 * $period, 30.0)}]]
    if {$clock eq "clk"} {
      foreach slice $slices {
        set pin [get_pins $slice/clk]
        set at [pin_latency $pin $clock $corner]
        lassign [view_insertion $corner [get_property $pin slew_max]] early late
        puts [format "%-7s %-4s %-22s pin %6.1f ps + view %.1f/%.1f ps = %6.1f ps, %+6.1f ps from the mean" \
          $clock $corner $slice $at $early $late [expr {$at + ($early + $late) / 2}] \
          [expr {$at + ($early + $late) / 2 - $mean}]]
      }
    }
  }
}

report_clock_skew
report_clock_skew -hold
