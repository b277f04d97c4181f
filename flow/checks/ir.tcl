# Static IR drop of one level at the typical corner, fed over its supply pins on their highest layer

set out [open $::env(IR_REPORT) w]
proc record {key args} {
  upvar #0 out out
  puts $out [join [concat $key $args] " "]
  flush $out
}

foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
set layout $::env(IR_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform leaves M8 and M9 without resistance; the values are the kit's extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Every input toggles in one cycle of five, as in the layout's own analysis of the slice.
set_power_activity -input -activity $::env(IR_ACTIVITY)

# Macros draw the power that the specification counts for them: 1.5 mW an SRAM, and for a
# hardened block what its own analysis found.
set block [ord::get_db_block]
set macro_power [dict create {*}$::env(IR_MACRO_MW)]
set fixed 0.0
set fixed_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set watts [expr {[dict get $macro_power $master] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set fixed [expr {$fixed + $watts}]
    incr fixed_count
  }
}
with_output_to_variable text { report_power }
foreach group {Macro Total} {
  if {![regexp -line "^$group +\\S+ +\\S+ +\\S+ +(\\S+)" $text -> total($group)]} {
    error "no $group line in the power report"
  }
}
set cells_watts [expr {$total(Total) - $total(Macro)}]
record macros $fixed_count
record power_mw [format %.2f [expr {1000 * ($cells_watts + $fixed)}]]

# Cells whose supply pins are joined to no net draw no current from the grid.
set unjoined {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unjoined [$inst getName]
      break
    }
  }
}
record unjoined [llength $unjoined] {*}[lrange $unjoined 0 4]

set supply $::env(IR_SUPPLY)
set tech [ord::get_db_tech]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set boxes {}
  set top_level 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
          set top_level $level
          set boxes {}
        }
        if {$level == $top_level} {
          lappend boxes $box
        }
      }
    }
  }
  if {![llength $boxes]} {
    error "$net has no supply pins"
  }

  # one source every pin width along each pin, at least every 0.54 um
  set sources $::env(IR_DIR)/$net.sources
  set feed [open $sources w]
  set points 0
  foreach box $boxes {
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set step [expr {max($width, 0.54)}]
    if {$x1 - $x0 >= $y1 - $y0} {
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
        puts $feed [format "%.3f,%.3f,%.3f,%s" $x [expr {($y0 + $y1) / 2}] $step $volts]
        incr points
      }
    } else {
      for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
        puts $feed [format "%.3f,%.3f,%.3f,%s" [expr {($x0 + $x1) / 2}] $y $step $volts]
        incr points
      }
    }
  }
  close $feed

  set_pdnsim_net_voltage -net $net -voltage $volts
  with_output_to_variable text {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(IR_DIR)/$net.voltage.csv
  }
  puts $text
  set unpowered 0
  regexp {(\d+) instances have power and draw no current} $text -> unpowered
  record unpowered $net $unpowered
  if {![regexp {Worstcase IR drop: *(\S+)} $text -> drop]} {
    error "no worst-case drop in the report of $net"
  }
  record drop $net [format %.3f [expr {100 * $drop / $supply}]] [format %.2f [expr {1000 * $drop}]] \
    "[llength $boxes] pins on [[$tech findRoutingLayer $top_level] getName], $points sources"
}

record complete
close $out
